Clock tree and routing of the partition
=======================================

We took the placed ``opm_monitor`` (one adapting lane, 136.404 x 118.8 um,
8 SRAMs) through the clock tree, timing repair, global and detailed
routing and fill, and wrote its final database, DEF, GDS and the views for
the top. Repair ran at the slow and fast corners together with a hold
margin of 10 ps. From the tree on the flow leaves ``scan_en`` free, so that
the shift paths get hold repair too. Sign-off holds it in each mode.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock before the tree is built. After
it each macro gets a clock buffer of its own beside its clock pins, and the
buffer's input goes on the register tree. Each net on the way up from the
leaf buffer nearest the macro is tried, and the one whose arrival at the
fast corner comes nearest 40 ps ahead of the flops' mean is kept.

The plan's 40 ps was not reached. At FF the tree has about 120 ps of
insertion in five levels, and the wire from an upper net to the macro's
pin edge costs most of what the skipped levels save. Every macro ended on
the root net, 8 to 13 ps ahead in the placement estimate and 24 to 28 ps
ahead after extraction::

    clock tree: u_bank_1.u_ram.u_macro on clknet_0_core_clk above clkbuf_leaf_31_core_clk, 8.2 ps ahead of the flops' mean 113.1 ps
    u_bank_2.u_ram.u_macro/rclk 93.5 ps, flops 111.3 to 131.0 ps, mean 121.7 ps (routed, FF)

Hold at the macro inputs still closed, with 506 buffers in front of the
1,152 macro inputs. The worst macro input keeps 21.7 ps of hold slack at FF after
routing (``u_bank_3.u_ram.u_macro/wen_in``).

Router faults at the inner pin edge
-----------------------------------

The first detailed route left 577 violations and stopped converging, all
of them on the west pin edge of the inner R0 column (banks 2 and 3,
x = 26.36 um)::

    [WARNING DRT-9910] 577 violations are left after 5 rounds; this layout does not close.
      297 Metal Spacing, 156 Short, 106 Lef58EolKeepOut (560 on M4, against VDD, VSS and the macro)

At that edge a vertical M3 track ran 1 nm and an M5 track 4 nm inside the
macro. At the outer R0 column (x = 128.044 um), which routed clean, they run
17 and 32 nm inside it. The inner R0 column now moves 20 nm east, to the
same place in the 0.144 um repeat of the two track grids, and the west bank
channel becomes 18.02 um. The route then ended with no violation. A first
try that moved the macro straps away from the pin edge left 572 and was
taken back.

The shift changed the placement: the placed slack went from +21.3 to
+11.5 ps.

Results
-------

Setup at SS, hold over both corners, with the flow's estimates up to global
routing and extraction after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - placed (ideal clock)
     - +11.5
     - 0
     - not read
     - 
     - 
   * - tree, before repair
     - -13.7
     - -19.0
     - -26.1
     - 
     - 
   * - tree, after repair (1,059 hold buffers)
     - +15.1
     - 0
     - +10.0
     - 
     - 
   * - global route, after repair (774 hold buffers)
     - +13.6
     - 0
     - 0 violations
     - 3 gcell edges, all with free tracks
     - 
   * - first detailed route
     - 
     - 
     - 
     - 
     - 577
   * - detailed route after the column shift
     - 
     - 
     - 
     - 
     - 0
   * - final (extracted)
     - +16.9
     - 0
     - 0 violations
     - 
     - 0

The tree reached 213.5 to 234.9 ps of latency at SS with 21.4 ps of skew
(``-max_skew 40``). Cell area grew from 8,383 um2 placed to 8,678 um2
final (54% of the core), and the routed signal wire is 281,678 um on M2
to M6.

Sign-off
--------

A full sign-off run on the final DEF and GDS took 33 minutes. Timing,
clocks, electrical, routing, drc, lvs, power and ir passed::

    setup_slack_ns=0.018024 hold_slack_ns=0.009875 (FF) clock_skew_ns=0.0259 port_skew_ns=0.0121
    router_violations 0, drc_violations 0, ir_drop_pct 0.437 (limit 0.6), power_mw 86.8

Four checks failed, none of them on the layout:

- ``structure``: 20 unread inputs (``reg_wdata[12]`` and up) are not listed
  as allowed.
- ``bench`` and ``gatesim``: the ``registers`` test fails the same way on
  the RTL and on both netlists (``instance setting at 2004 reads 00000002,
  expected 00000052``). The message comes from a change to the bench that
  was not yet committed at the time of the run.
- ``record``: ``runs/signoff.csv`` has no row for the partition yet.

Second sign-off run
-------------------

The unread register-write bits went under ``[[allow]]`` with the register
map's reason, the bench change was finished and committed, and the run
was repeated on the same layout with ``--record``::

    SIGNOFF PASS opm_monitor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.018024 hold_slack_ns=0.009875 power_mw=86.839 synth_cells=35154

Coverage was 98.6% of lines and 96.7% of branches, and the mutant bars
passed (93% and 95%). The floorplan check now follows clock inverters
(``CKINVDC``) through a scan hop and passes, and the CI trial proved the
new placed netlist equal to the RTL.

Not closed
----------

- The SRAM clocks are 24 to 28 ps early at FF, not the plan's 40 ps. Hold
  at every macro input still closed (+21.7 ps worst at FF).
- The partition's abstract lists the edges of its rails and straps on
  every layer as supply pins, which the top's own IR estimate reads as
  unjoined pins. Sign-off's IR of the top is not affected.
