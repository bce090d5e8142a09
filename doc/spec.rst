SULAWESI-OPM constellation margin monitor
=========================================

The block watches the decided symbols of a 1.6T coherent DSP and measures
how far each constellation point has moved and how noisy it is. Eight
identical monitor instances (``opm_monitor``, one per polarization and
tributary) each take 4 symbols per cycle from a valid-only tap. Each
instance bins the error of every symbol against its point's current
centroid into a 16 x 16 histogram for each of the 16 points, adapts each
point's centroid and I/Q covariance by LMS, and after each window reports
per-point and aggregate SNR and the displacement of each centroid from the
ideal grid. The shared top (``opm_top``) distributes the tap, runs the
window timebase, decodes APB registers, aggregates the instances, raises
alarms and streams results and histograms to the performance-monitor
aggregator.

The kit is ASAP7. Setup and hold are closed at SS 0.63 V 100 C, hold also
at FF 0.77 V 0 C, and power is taken at TT. What the ports and registers do
is specified in the interface specification; this document gives the
structure behind it and derives the main sizes and margins.

Sizing
------

The plan's sizing parameter is the number of adapting lanes, the symbols
of each tap word that update the LMS state (1 to 4). At the first
synthesis the partition had 43,389 cells with two lanes and 35,162 with
one, against an estimate of 24,000, so the design uses one lane
(``ADAPT_LANES`` = 1). Most of the rest of the difference is state that
the function needs: 2,560 flops of LMS state at the fraction widths below,
1,024 result flops in the estimator, and whole in-flight SRAM words in
the bank units. The top has 11,688 cells, against an estimate of 12,000.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - partition, hardened eight times
     - ``opm_monitor``, instances ``u_monitor_0`` to ``u_monitor_7``
   * - top level
     - ``opm_top``
   * - core clock, 1.125 GHz
     - ``core_clk``, 888 ps
   * - APB clock, 100 MHz, asynchronous
     - ``apb_clk``, 10 ns, top only
   * - resets
     - ``core_rst_n``, ``apb_rst_n``, active low, asynchronous at the pins
   * - modes
     - ``func``; ``shift`` (``scan_en`` = 1, both clocks at 10 ns)
   * - SRAM
     - ``fakeregfile_128x64`` behind ``histogram_ram``
   * - clock gate
     - ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``
   * - synchronizer
     - ``synchronizer``, a chain of at least two flip-flops

The partition has one clock. It takes ``core_rst_n`` already synchronized
and pipelined by the top, so its reset is synchronous. ASAP7's scan flops
have no asynchronous reset, so no flop in the design has one and the reset
pins go only into synchronizers.

Partition pipeline
------------------

Edges are counted from the one that captures a tap word in the port
register (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
     - Unit
   * - 0
     - tap word, valid, window pulses
     - ``opm_monitor`` port registers
   * - 1
     - error of each symbol against its point's centroid (Q10.8)
     - ``bin_lane`` (4)
   * - 2
     - bin address {point, binI, binQ}; centroid steps of the adapting
       lanes; covariance products
     - ``bin_lane``, ``lms_adapt``
   * - 3
     - centroid written; covariance steps
     - ``lms_adapt``
   * - 4
     - covariance written
     - ``lms_adapt``
   * - 3 and on
     - merged updates queued per bank, one taken per bank and cycle
     - ``bank_crossbar``
   * - queue + 1 to + 4
     - SRAM read, SRAM output register, compare and saturating add into
       the write register, SRAM write
     - ``bank_update`` (8)

A centroid update of word t is used by every symbol captured at edge
t + 3 or later. The requirement allows 5 cycles, so 2 cycles stay free for
a pipeline stage if timing needs one. The bank update loop is the tightest
cycle of the block: the lane select, the compare with three in-flight
writes, the choice of the newest and the 16-bit saturating add all fit
between the SRAM output register and the write register.

Histogram banks
~~~~~~~~~~~~~~~

Bank k holds points 2k and 2k + 1: 2 x 256 bins of 16-bit counters, 512
counters in 128 words of 64 bits, which is one ``fakeregfile_128x64``. A
bank takes one update per cycle. Each bank has an 8-entry queue that can
take all four symbols of a cycle. With uniform points the mean load is 0.5
updates per bank and cycle, and the queue only overflows on bursts of
several cycles that send most symbols to one bank. The queue study of the
reference model (``model/queue_study.py``: 4 symbols a cycle, uniform
points, Gaussian noise of 5 LSB at a grid step of 30, bin width 2) gives
the drop rate of the specification's queue rule for each depth:

.. list-table::
   :header-rows: 1

   * - Queue depth
     - Symbols dropped
   * - 4
     - 5.95e-3
   * - 6
     - 2.35e-4
   * - 8
     - 9.2e-6

The rule counts the room from the occupancy at the start of the cycle, so
the entry that leaves in a cycle frees nothing in that cycle. Depth 8 holds
the target of fewer than 1 in 1,000 dropped about 100 times over. The
sustained workload of the testbench measures 8 dropped symbols per
million.

Write masks let the bank unit write one 16-bit lane, and the write data is
the count repeated four times, so each macro has 16 distinct data nets
that need hold repair instead of 64. The bank unit keeps the whole 64-bit
word of each of its three writes in flight, because a read and a write of
one word at the same edge return an unknown word, not only an unknown
lane. This costs 192 flops a bank.

LMS state
~~~~~~~~~

Each point keeps its centroid in Q8.24 and its covariance terms in Q20.12
(units of 1/4 LSB^2). The fraction widths are set so that the shift by
the LMS step discards nothing for any step the registers allow (kc up to
15, kv up to 12). A Q8.8 centroid would settle up to 2 LSB low at
kc = 10, because every truncated step rounds the same way.

The state holds for 1024 cycles from the end of a window. The estimator
needs fewer than 900 cycles (17 divisions of 32 cycles and the sums), so
it always reads a state that is exactly the window's final one.

Estimator
~~~~~~~~~

The estimator forms, for every point, the signal energy from the
centroid, the noise from the two variances, and the displacement from the
ideal grid, and then divides the mean energy by each point's noise and by
the mean noise. One sequential divider, one quotient bit per cycle, serves
all 17 divisions.

Top
---

* ``tap_spine``: stage 1 flops within 20 um of the tap pins, stage 2 flops
  at each partition's tap port. Every instance sees the same two-cycle
  latency, and the window pulses pass through equal pipelines.
* ``apb_bridge`` (APB domain): a level request and acknowledge handshake
  through synchronizers, with address and data held stable while the
  request is high, which is a qualified crossing.
* ``top_regs``: top registers and a pipelined register bus to the
  instances.
* ``window_timebase``: timestamp, window start and freeze, idle tracking.
* ``alarm_aggregate``: minimum SNR, maximum displacement and drop sum over
  the instances, thresholds, sticky alarms, interrupt through a
  synchronizer.
* ``result_stream``: header, instance dumps in turn, summary; a 16-word
  FIFO that is deeper than the credit round trip; an output register whose
  load enable comes from ``result_ready`` at the pin.
* ``reset_pipeline``: a synchronizer for each reset pin and equal reset
  pipelines to the partitions.

Clocks and budgets
------------------

All budgets count from the mean clock arrival at the port registers, so
clock latency is not part of them.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside budget
     - Left inside (period - budget - 27 ps setup uncertainty)
   * - tap pins to stage 1 flops
     - 400 ps (B: 485 ps)
     - 461 ps (B: 376 ps)
   * - ``result_ready`` to the output register's enable
     - 355 ps (B: 445 ps)
     - 506 ps (B: 416 ps)
   * - result registers to ``result_valid``, ``result_data``
     - 355 ps (B: 445 ps)
     - 506 ps (B: 416 ps)
   * - APB pins
     - 4.0 ns at 10 ns
     - 5.97 ns
   * - partition ports (first cut)
     - 70% of the period outside
     - 30% of the period inside, 239 ps

The result registers sit near 0.45 of the die's width so that both the
east pins of stepping A and the west pins of stepping B lie within reach
of the 416 ps path. The tap's stage 1 paths keep at least 85 ps of setup
slack in stepping A, so that B's 85 ps higher input delay still meets.

Every partition input is captured in a port register and every output
comes from one, except the clock, ``scan_en`` (which must reach every scan
flop and clock gate in the same cycle) and the scan chain ends. Paths
across the partition boundary are therefore register to register, and
the first cut gives each side 30% of the period and the wire between them
the rest.

The budgets count from each level's own mean clock arrival, so they leave
out how far apart the clocks at the two ends of a boundary path arrive.
Because the hold budget lets the wire between the two registers take 0 ps,
the capturing register may be clocked at most the launching flop's
clock-to-output, less the 8 ps hold uncertainty, after the launching one.
The limit is taken for each path from its own launching flop at each
corner, with each arrival taken midway between its early and late times.
At FF it is 19 to 22 ps out of the partitions, whose port registers are
LVT, and 27 to 33 ps into them. An earlier capture costs setup instead,
and the budgets leave no room for it, because the 239 ps kept inside (30%
of the period less the 27 ps setup uncertainty) and the 622 ps outside fill
the period. That side is left to the slack of the flat timing.

Inside a partition, the registers behind its output ports and those behind
its tap inputs spread over about 30 ps of its own tree. Each copy therefore
has a narrow window for its clock pin: late enough for the strip's stage-2
registers that capture its outputs, early enough for the strip registers
that launch its inputs (8 to 18 ps wide at FF in release 1.1). Every
partition gets a tree buffer ahead of its clock pin and, where its window
asks for more, a front buffer or inverter pair ahead of that; the flow
picks, for each copy, the pin buffer's size and front chain whose delay at
FF comes nearest the delay listed for it, which centres the window as the
flat reading of both levels measured it. The least margin left is under
1 ps at FF (run record top-5-skew).

The tree also clocked the 68 registers that capture ``result_ready`` about
75 ps before the mean port arrival, which left stepping B's 416 ps path
from the pin too little room. Each leaf net that reaches them gets one tree
buffer ahead of them, and the result outputs, which these registers drive,
have the room to give.

Resets
------

Each reset pin enters a two-stage synchronizer in its own domain. The core
reset then reaches every partition through equal pipelines, so all eight
instances leave reset in the same cycle. The core reset must last 48 core
cycles: three APB periods (30 ns, 33.8 core cycles), so that the APB side
always sees it through its synchronizer, plus the core reset pipeline.

Floorplan
---------

The die is a rectangle of about 2:1 with the long edge south. Two rows of
four partitions, all in R0 with their ports on their south edges, are
separated by channels of at most 12 um. Under the south row a strip holds
the top logic and the tap spine, because horizontal top wiring can only
run there or in the row channel: the partitions use M2 to M6, and only M7
passes over them.

The south edge holds, west to east, 40 um kept free for stepping B's
result pins, the 648 tap pins at about 0.6 um pitch in the carrier
recovery's symbol-major order, and the 66 result pins at the east end in
stepping A. APB, scan, clocks and resets enter on the west edge.

The partition is sized for 52% utilization: 136.4 x 118.8 um at one
adapting lane (35,162 cells at synthesis). The top's die follows from it:
604.4 x 300.2 um, with channels of 11.8 um between columns and 10.8 um
between rows and a south strip of 47.5 um. The partition's eight SRAMs stand in four
columns of two, two columns against the west edge and two against the
east edge. In each pair the column west of the bank channel is mirrored
(MY, pins on its east side) and the column east of it is R0 (pins on its
west side), so both pin edges face an 18 um channel that holds the four
bank update units and their hold buffers. The crossbar and LMS sit between
the two groups, and the ports, binning and estimator in the south band.

Power
-----

The partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6; straps over the macros reach their M4 rails. The top has an
M8 and M9 mesh fed from VDD and VSS bumps at 40 um pitch for each rail,
each bump given to sign-off as several source points on the straps under
its pad, and stacked vias down to the partitions' M6 pins. The 3% static
IR budget is split 0.6% in the partition and 2.4% at the top, since the
drops of the two levels add. Each SRAM counts 3 mW.

Scan
----

Every flop is a scan flop. Each partition has four chains, stitched by
location after global placement. At the top each partition chain reaches
its own pin pair, and the top has three core chains and one APB chain, so
that no chain crosses a clock domain. No chain ends on a synchronizer's
first stage.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late
functional change can be made in metal alone. A cluster holds two SDFHx1
scan flops, one AOI22x1, one OAI22x1, two NAND2x1, two NOR2x1, one
XOR2x1, four INVx2 and two BUFx2. There is no 2:1 mux in ASAP7 and the scan
flop has no enable or reset, so a held or cleared bit takes an AOI22 or
OAI22, a NAND2 or NOR2 and an inverter. The partition carries 40 clusters
on a grid of eight columns and five rows, clear of the macro keep-outs,
about 1% of its cell area. The top carries 32: 14 among the registers of
the register decode, the alarm aggregation and the result stream, and 18
along its horizontal channels.

The spares are placed after global placement at fixed sites. Gate inputs
and flop D pins are tied low through the cluster's tie cells, and gate
outputs float. The gates and ties are dont_touch. The flops are not,
because the tree builder must clock them: they hang on ``core_clk`` before
the tree is built, on an ungated leaf, and are stitched into the scan
chains, so that a flop taken into use is already clocked and in its chain.

Steppings
---------

Stepping B keeps stepping A's logic and moves the result pins to the west
end of the south edge, with the port budgets given above. It keeps A's
clock tree with its sinks: its ECO adds, removes, moves or resizes no
clock buffer, clock gate or register, and closes the paths to the moved
pins with buffers and the sizes and places of combinational cells. Stepping B1 is a
metal-only revision of B with one functional change. ``alarm_aggregate``
keeps the index of the running minimum SNR beside it, taken from the
result stream's turn when an instance's first dump word arrives, and
loads it into ``LAST_SNR[18:16]`` in the cycle that loads the minimum.
``ID`` reads 0x4F504D02. The result stream and its summary word, the
alarms, the partitions, the pins and the port budgets are those of B. The
interface specification (Register map) gives the field's rules.
