First routed top
================

The top was taken from placement through the clock tree, timing repair
and routing to a final DEF and GDS, on the views of the routed partition
and with the partition's GDS merged. The netlist is the one that
synthesis gave from the current RTL, so placement ran again first: 17,632
cells, WNS +76.1 ps and hold +17.6 ps with ideal clocks.

Clock tree
----------

The tree builder balances the eight partition clock pins against the
strip's registers with the insertion delay that the partition's timing
views state: 233 to 299 ps at SS and 138 to 189 ps at FF, by pin slew
and edge. The tree is built of one LVT buffer size, with clock wires
estimated on M5 and a skew bound of 30 ps. The partition pins are reached
about 225 ps (SS) and 130 ps (FF) ahead of the strip's port registers,
so that the partitions' own registers land some 10 to 20 ps after the
strip's mean.

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - SS
     - FF
   * - port registers of ``core_clk``: count, mean arrival
     - 720, 610.7 ps
     - 720, 373.8 ps
   * - their spread about the mean
     - -10.6 / +8.0 ps
     - -4.5 / +7.6 ps
   * - partition clock pins
     - 375 to 401 ps
     - 232 to 255 ps
   * - port registers of ``apb_clk``: count, mean, spread
     - 84, 165.5 ps, -4.0 / +1.2 ps
     - 84, 101.5 ps, -1.7 / +1.3 ps

The tree has 308 buffers and 14 levels from the west-edge pin to a tap
register, several of them stacked to wait for the partitions' insertion.
A tree of the largest buffer size was no shorter (367 to 641 ps at the
tree step, against 400 to 671 ps), so we kept the one size.

Repair and routing
------------------

After the tree the constraints are read again with the tree built, so
that the port budgets count from the mean arrival at the port registers,
and setup and hold are repaired at SS and FF with a hold margin of 10 ps.

The first global route did not converge. The router's repair buffered
every net into or over a partition against crosstalk, which no limit of
ours asks for: 10,223 buffers in 9,344 nets, after which incremental
routing was left with an overflow of 5,143 tracks. We stopped that run
and turned this buffering off (a setting kept in tools/).

The second run routed clean, but its repair at global route added 2,839
hold buffers to the 3,605 of the tree step. Its estimates read hold on
the tap inputs about 50 ps worse than extraction does: after routing, a
tap input held +63.8 ps at FF behind seven buffers, and its setup at SS
fell from +306.6 ps (placed) to +59.1 ps, short of the 85 ps that
stepping B takes. The tap inputs need hold delay at all because their
input delay counts from the mean arrival, and the 5% derates on about
610 ps of latency part the reference from the capturing clock by about
75 ps at SS and 45 ps at FF::

    clock network delay (propagated)   627.9   (input delay reference)
    input446, 7 hold buffers           304.9
    clock network delay (propagated)   552.2   (capture)
    slack (MET)                         59.1

We now skip the repair at global route. Hold is repaired once, after the
tree, and global routing ends with 130 gcell edges over the adjusted
capacity, all with free tracks (the tightest spot at 102%), and detailed
routing with no violation.

Sign-off's legality check failed the second run on ten result registers
(``result_data``, ``result_valid``, ``stream_end``) that the repairs had
left at the edge of their placement region, whose box is off the site
grid. The regions have done their work in global placement and are now
removed before the tree. OpenROAD's check_placement, as sign-off runs it,
passes the final DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - placed
     - routed, second run
     - routed, final
   * - setup WNS / TNS, SS (ps)
     - +76.1 / 0
     - +43.7 / 0
     - +47.1 / 0
   * - setup WNS, FF (ps)
     - not read
     - +266.0
     - +275.0
   * - hold WNS, SS / FF (ps)
     - +17.6 (ideal clocks)
     - +26.8 / +11.2
     - +23.7 / +6.9
   * - tap stage 1 setup slack, SS (ps)
     - +306.6
     - +59.1
     - +121.6
   * - result stream in / out setup slack, SS (ps)
     - +104.2 / +95.8
     - +99.8 / +117.1
     - +99.8 / +157.1
   * - cells (hold buffers)
     - 17,632
     - 24,486 (6,444)
     - 21,420 (3,633)
   * - global route overflow / router DRC
     - not routed
     - none / 0
     - none / 0
   * - static IR, VDD / VSS (our run)
     - 2.16% / 1.02%
     - 2.16% / 1.02%
     - 2.16% / 1.02%

The worst setup path at SS of the final run goes from the drop sum into
the alarm status (+47.1 ps). Sign-off ran once, on the second run, with
timing and layout: all passed but placement, with setup +56.7 ps (SS),
hold +11.4 ps (FF), latency 603 ps, port skew 10.1 ps, clock slew 46.8 ps
and an IR drop of 0.49%. Stage by stage, the tree takes 17 s, global
routing 13 s, detailed routing 13 s and the GDS merge 26 s on four
threads.

Supply pins of the partitions
-----------------------------

Our IR run still warns that the partitions' supply pins hold metal that
no wire or via joins. The grid is not at fault: each of the 13 M7 straps
over a partition lands on the M6 pins under it (351 via stacks on VDD
and 364 on VSS over the first partition, 28 pins of each net). The
partition's abstract also lists, as pins of VDD and VSS, the ends of its
M1 and M2 rails, its M5 straps and its M6 straps where they touch its
boundary, and these bits are what the warning counts (0.0% of the pin
area). With a copy of the abstract that keeps only the M6 straps, the
warning went away and the placed floorplan read 1.35% on VDD. The cure
belongs to the partition: its abstract should give M6 alone as the
supply pins.

Open
----

- Sign-off has not run on the final database. The placement fix was
  checked with OpenROAD's check_placement alone.
- Hold at FF is +6.9 ps, inside the 10 ps that we leave for flat timing
  across the partitions.
- DRC, LVS and the levels check were not run. Levels needs the
  partition's own pass.
- The grid was not changed, and our IR figure still rests on the
  partition's abstract as it stands.

Full sign-off
-------------

A full run of the sign-off command on the final top (with the partition's
passing report) took 80 minutes, 68 of them in DRC::

    SIGNOFF FAIL opm_top (not signed off): 27 passed; failed: structure, lvs
    setup_slack_ns=0.049937 power_mw=710.49 synth_cells=11680

- ``structure``: ``apb_paddr[1:0]`` are unread, as the register map says
  (byte address bits of word registers). They now stand under
  ``[[allow]]``, and the structure check passes on its own.
- ``lvs``, item ``wells``: 3656 n-wells reported without a tap. The five
  listed lie at x = 524.421 um, the middle of ``u_monitor_7``, whose GDS is
  merged whole and whose own sign-off passes the same item on the same
  GDS. The check traces the partitions to their pins only. The item is
  open in ``signoff/pending`` as a fault of the command.

Slack, clocks, electrical, routing, DRC, IR (0.49%), levels, gatesim,
coverage and mutants passed. The excerpt is in ``signoff-opm_top.txt``.
