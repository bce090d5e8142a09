Stepping B1: metal-only ECO on stepping B
=========================================

Stepping B1 adds the index of the lowest SNR in ``LAST_SNR[18:16]`` and
reads ``ID`` as 0x4F504D02. The RTL change is ``eco/opm_top_b1_rtl.patch``
and the bench's is ``eco/opm_top_b1_bench.patch``; ``make top-b1-source``
applies both to a copy. The layout starts from stepping B's routed
database, after ``check-top-b-base`` has matched it with the committed
digest of B's base layers.

The ECO (``make top-b1``, ``eco/opm_top_b1.tcl``):

- ``scripts/find_nets.py`` finds, in B's netlist, the nets that carry the
  functions the patch joins (``eco/opm_top_b1_nets.txt``): the load and
  hold terms of the running minimum and of the summary load, the result
  stream's turn, the address bits, the top read select. It simulates the
  netlist with random register values and matches each net's patterns,
  and it takes only nets whose wiring stays on M1 to M4, since each net
  that gains a pin is routed again there. Where synthesis left no net for
  a term (``not_top_read`` in this B), the patch makes it from terms that
  it does find.
- The patch is mapped onto spares of stepping B (below). Their tie
  connections are removed and the new nets connected. No cell is added,
  removed, moved or resized.
- The 85 changed nets are routed on M2 to M4 in a session of their own
  from the patched DEF, with every other net held as special wiring
  (``flow/opm_top_b1/scratch_route.tcl``, 10 s, 0 router DRC
  violations), and spliced into the patched DEF
  (``scripts/splice_def.py``).
- ``scripts/compare_layers.py`` compares every layer with B before the
  flow's final report and GDS merge run.

Mapping onto the spares
-----------------------

The patch needs 6 flops and 44 gates. ASAP7 has no 2:1 mux and SDFH has no
enable, so each held bit is an AOI22 whose output is the flop's D and
whose inputs are the load term with the new value and the hold term with
the flop's own QN. The read data bits take the last index through a
NAND2 pair after an inverter on the old D net, ID bit 0 through a NOR2
and bit 1 through a NOR2 and an inverter. The decode of the ID and
LAST_SNR addresses, with the top read select that the patch makes, takes
5 NOR2, 3 NAND2 and 3 INV. Fourteen buffers tap the nets of stepping B
that the patch joins, each beside the net's nearest pin (see Timing).

.. list-table::
   :header-rows: 1

   * - Kind
     - Patch
     - Twice the patch
     - In the 14 clusters near the control logic
     - Taken from
   * - SDFHx1
     - 6
     - 12
     - 28
     - clusters 02, 03, 09, 11
   * - AOI22x1
     - 6
     - 12
     - 14
     - clusters 04, 06, 07, 09, 10, 11
   * - NAND2x1
     - 9
     - 18
     - 28
     - clusters 01 to 04, 16
   * - NOR2x1
     - 7
     - 14
     - 28
     - clusters 01 to 03, 16
   * - INVx2
     - 8
     - 16
     - 56
     - clusters 01 to 03, 16
   * - BUFx2
     - 14
     - 28
     - 28
     - clusters 01 to 04, 07, 09, 11, 16
   * - OAI22x1, XOR2x1
     - 0
     - 0
     - 14 each
     - none

The near clusters hold the patch twice over in every kind; the buffers
exactly so. 50 spares in 10 clusters were taken into use; cluster 16 is
one of the channel grid's, within 30 um of the register decode.
``eco_count.py --metal-only`` reads 0 cells added, removed, resized or
moved, fill and taps included, and 55 instances with changed connections:
the 50 spares and the five ``access_rdata`` registers whose D moved. The
partition is B's, unchanged.

Masks
-----

``compare_layers.py`` against B, in the build of f1934e3:

::

  M1: 158 added, 117 removed ...; 84 nets changed
  M2: 848 added, 441 removed ...; 85 nets changed
  M3: 1273 added, 245 removed ...; 74 nets changed
  M4: 701 added, 60 removed ...; 68 nets changed
  V4: unchanged, 55590 shapes
  M5: unchanged, 102206 shapes
  ...
  masks changed: M1 V1 M2 V2 M3 V3 M4
  frozen layers unchanged: M5 M6 M7 M8 M9 V5 V6 V7 V8 V9

Sign-off's frozen check (base layers, clock tree, ports, pins, pin order,
outline, and the layers M5 to M9 and V5 to V9) passed on every build
below.

Timing
------

Sign-off's slack check (``--only frozen,slack``) on each build. The
``access_rdata`` endpoints are the read data registers whose D the patch
moved; their slack in B is +163 to +206 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst setup at SS (ps)
     - access_rdata[1], [0], [16], [17], [18] (ps)
     - Hold (ps)
   * - first: spares nearest the mean of their inputs
     - -68.6 on ``access_rdata[1]``
     - -68.6, +19.4, +59.6, +61.8, +26.6
     - +6.8
   * - tap buffers beside the drivers
     - -64.5
     - -64.5, +20.0, +59.4, +54.0, +32.3
     - +6.9
   * - tap buffers beside the nearest pins, read data cells first
     - -20.8
     - -20.8, +54.3, +91.9, +94.3, +40.9
     - +7.0
   * - address taps first
     - +3.2 (B's tap inputs)
     - +45.1, +116.8, +108.7, +96.5, +37.2
     - +6.6
   * - every tapped net buffered (kept, f1934e3)
     - +3.2 (B's tap inputs)
     - +47.2, +117.7, +109.3, +97.0, +36.7
     - +7.1

In the first build the patch's spares sat 10 to 30 um from the nets
that they joined, and the read decode's nets then drove those branches:
the address bit inverter in front of the read mux went from 4.0 fF to
11.7 fF and the old D driver of bit 1 (an OAI22xp33) from 0.5 fF to
4.0 fF. The old read path to ``access_rdata[1]`` lost 175 ps, and the
two gates of the patch added 93 ps. The kept build taps each decode net
through a spare buffer beside its nearest pin, places the read data
cells first (at the register and at the old D net's driver), and makes
the inverted address bits with spare inverters instead of tapping the
address registers' outputs. The build with only the decode's nets
buffered broke the slew limit at SS on a turn bit, which a weak inverter
drives (0.3214 ns against 0.32, 5 pins), so the kept build taps every net
that the patch joins through a spare buffer. No new path misses hold, so
no spare buffer was needed for hold.

Rebuilt B: the release build
----------------------------

Stepping A was rebuilt with a clock delay ahead of every partition (run
record top-5-skew), and B with it (632 disturbed, 2.75%). In that B the
only net that carries the top read select (``top_access``) runs up to M5,
so the ECO stopped: ``no net of stepping B carries top_access on M1 to
M4``. The fallbacks may now rest on one another, and the patch makes
``top_access`` as the NOR2 of the inverted ``access_valid`` and address
bit 11, both found on M1 to M4 (``eco/opm_top_b1_nets.txt``), and
``not_top_read`` from it as before. ``not_access_write`` is now B's own
net, tapped, where the first build made it with an inverter. The patch
then takes 51 spares in 10 clusters (01 to 04, 06, 07, 09, 10, 11 and 16)
and changes 87 nets:

.. list-table::
   :header-rows: 1

   * - Kind
     - Patch
     - Twice the patch
     - In the 14 near clusters
     - In the 19 clusters within 30 um
   * - SDFHx1
     - 6
     - 12
     - 28
     - 38
   * - AOI22x1
     - 6
     - 12
     - 14
     - 19
   * - NAND2x1
     - 9
     - 18
     - 28
     - 38
   * - NOR2x1
     - 8
     - 16
     - 28
     - 38
   * - INVx2
     - 7
     - 14
     - 56
     - 76
   * - BUFx2
     - 15
     - 30
     - 28
     - 38

The 14 clusters placed among the control registers hold this patch twice
over in every kind but the buffers (28 against 30); the 19 clusters within
30 um of those registers hold it twice over in every kind. The masks
changed are M1 to M4 and V1 to V3 (``compare_layers.py`` on the release
build: 86 nets on M1, 87 on M2, 76 on M3, 65 on M4; V4 and M5 to M9 and
V5 to V9 unchanged). Sign-off's parasitics and slack checks on that build
read setup +9.6 ps at SS and hold +7.7 ps at FF; clock skew across the
levels and flat timing pass (least skew margin +0.5 ps at FF, flat setup
+7.1 ps at SS, flat hold +6.6 ps at FF).

Stepping B of the margin flow: the release build at bc0f31c
-----------------------------------------------------------

From 88830a9 to 5cd08a6 the default flow was the margin flow, which
builds stepping B as trial r-19c did (run record margin-1), and the B1 ECO
ran on that B in the release run r-20 at bc0f31c,
after ``check-top-b-base`` matched it with the digest committed at
130807f. ``top_access`` is again a net of B on M1 to M4 and is tapped;
``not_top_read`` is made by the patch. The patch takes 49 spares in 11
clusters (00, 01, 02, 04, 05, 06, 08, 09, 10, 12 and 16) and changes 84
nets (``build/opm_top_b1/eco/spares_used.csv`` and ``changed_nets.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Patch
     - Twice the patch
     - In the 14 near clusters
     - In the 19 clusters within 30 um
   * - SDFHx1
     - 6
     - 12
     - 28
     - 38
   * - AOI22x1
     - 6
     - 12
     - 14
     - 19
   * - NAND2x1
     - 9
     - 18
     - 28
     - 38
   * - NOR2x1
     - 7
     - 14
     - 28
     - 38
   * - INVx2
     - 7
     - 14
     - 56
     - 76
   * - BUFx2
     - 14
     - 28
     - 28
     - 38

The 14 clusters among the control registers hold this patch twice over in
every kind, the buffers exactly so. The farthest spare sits 49.4 um from
its anchor (the tap of ``not_access_write``); the scratch route of the 84
nets took 7.6 s with 0 router DRC violations. ``compare_layers.py``
against B in that build:

::

  M1: 178 added, 133 removed; 83 nets changed
  V1: 178 added, 133 removed; 83 nets changed
  M2: 971 added, 555 removed; 84 nets changed
  V2: 396 added, 146 removed; 78 nets changed
  M3: 1373 added, 360 removed; 78 nets changed
  V3: 477 added, 63 removed; 69 nets changed
  M4: 732 added, 109 removed; 69 nets changed
  V4: unchanged, 56088 shapes
  masks changed: M1 V1 M2 V2 M3 V3 M4
  frozen layers unchanged: M5 M6 M7 M8 M9 V5 V6 V7 V8 V9

Sign-off's slack check on that B1 (release run r-20, run record margin-1)
failed at SS: -17.9 ps on two endpoints, the spare flops of running index
bits 2 and 1 (``spare_08_flop_1``, ``spare_10_flop_1``). The path runs
from ``dump_data_merged[51]`` through the running minimum's compare chain
(seven OA332) and the NOR2x2 that drives ``load_minimum`` (16 loads), then
through the tap buffer ``spare_08_buf_0`` (79 ps, 7.2 fF, 107 ps slew at
its input) and the AOI22 into D; the capture flop's leaf clocks it 73 ps
before the launching register's. The slack check's other 35 items,
hold included, passed. The kernel's out-of-memory killer ended this
sign-off run about 21 minutes in, before all of its checks had ended. B1's
spare choice goes by distance alone and does not read the spare flops'
clock arrival; on release 1.1's B (section Rebuilt B: the release build)
B1 passed with +9.6 ps.

Stepping B of the margin flow: release run r-23 at 33dafd3
----------------------------------------------------------

In the release run r-23 (run record margin-1) B1's ECO ran on the margin
flow's B, after ``check-top-b-base`` matched it with the digest committed
at 855e552. It took the same 49 spares as in r-20 (6 SDFHx1, 6 AOI22x1, 9
NAND2x1, 7 NOR2x1, 7 INVx2, 14 BUFx2, in clusters 00, 01, 02, 04, 05, 06,
08, 09, 10, 12 and 16; the farthest 49.4 um from its anchor) and changed
84 nets; the ECO count reads 0 cells added, removed, resized or moved, and
54 instances with changed connections, 49 of them spares.
``compare_layers.py`` against B in that build:

::

  M1: 155 added, 110 removed; 83 nets changed
  V1: 155 added, 110 removed; 83 nets changed
  M2: 965 added, 502 removed; 84 nets changed
  V2: 410 added, 143 removed; 77 nets changed
  M3: 1425 added, 353 removed; 77 nets changed
  V3: 495 added, 57 removed; 67 nets changed
  M4: 765 added, 102 removed; 67 nets changed
  V4: unchanged, 55653 shapes
  masks changed: M1 V1 M2 V2 M3 V3 M4
  frozen layers unchanged: M5 M6 M7 M8 M9 V5 V6 V7 V8 V9

Sign-off (``runs/signoff-opm_top_b1.txt``): SIGNOFF PASS, 29 checks, the
frozen check 16 of 16. Setup at SS +11.4 ps, from
``u_apb_bridge.access_write`` through the patch's read decode into
``u_top_regs.access_rdata[1]`` (B alone: +38.8 ps, on result_ready);
hold at FF +4.4 ps, on a tap input, as at B. The own flat timing check
reads B1 at +2.4 ps setup, from ``u_alarm_aggregate.minimum_snr[3]``
into ``spare_08_flop_1`` (running index bit 2), the spare flop whose leaf
clocks it early (r-20: -17.9 ps at sign-off), and +18.9 ps into
``spare_10_flop_1``; hold +5.3 ps at FF. Clock skew across the levels,
scan shift through 36 chains, reset from X, spares and floorplan pass on
B1.

Stepping B with its clock tree frozen: release 1.2 at 7aae556
-------------------------------------------------------------

In release 1.2's release run release-1.2-2 at bdf977d, built from an
empty ``build/`` (run record top-b-2-frozen), B1's layout came out byte for
byte that of the first run at 7aae556 described here. In that first run B1's ECO ran on
the B whose ECO resizes and moves no register, after ``check-top-b-base``
matched it with the digest committed at 7aae556. It took the same 49
spares as in r-23 (6 SDFHx1, 6 AOI22x1, 9 NAND2x1, 7 NOR2x1, 7 INVx2,
14 BUFx2, in clusters 00, 01, 02, 04, 05, 06, 08, 09, 10, 12 and 16) and
changed 84 nets; the ECO count reads 0 cells added, removed, resized or
moved, the 5,020 clock-tree cells, sinks and registers as in B, and 54
instances with changed connections, 49 of them spares.
``compare_layers.py`` against B in that build:

::

  M1: 160 added, 115 removed; 83 nets changed
  V1: 160 added, 115 removed; 83 nets changed
  M2: 959 added, 511 removed; 84 nets changed
  V2: 402 added, 143 removed; 77 nets changed
  M3: 1422 added, 358 removed; 77 nets changed
  V3: 500 added, 60 removed; 67 nets changed
  M4: 768 added, 105 removed; 67 nets changed
  V4: unchanged, 55854 shapes
  masks changed: M1 V1 M2 V2 M3 V3 M4
  frozen layers unchanged: M5 M6 M7 M8 M9 V5 V6 V7 V8 V9

Sign-off (``runs/signoff-opm_top_b1.txt``): SIGNOFF PASS, 29 checks, the
frozen check 16 of 16. Setup at SS +13.7 ps, from
``u_apb_bridge.access_write`` into ``u_top_regs.access_rdata[1]`` (B
alone: +32.6 ps, on result_ready into ``u_result_stream.output_last``);
hold at FF +4.3 ps, as at B. The own flat timing check reads B1 at
+4.4 ps setup, from ``u_alarm_aggregate.minimum_snr[3]`` into
``spare_08_flop_1``, and +5.3 ps hold at FF. Clock skew across the levels
(+8.0 ps least margin at FF), scan shift through 36 chains, reset from X,
spares and floorplan pass on B1.

Not run here
------------

The builds above ran sign-off's frozen, electrical and slack checks only.
B1's full sign-off is the run in ``runs.rst``.
