Integration notes
=================

These notes are for the chip team that places ``opm_top`` in the DSP. The
port behaviour is in the interface specification, and the structure and
budgets in the block specification.

Views
-----

``make handoff`` builds the views of each level from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - GDS
     - ``build/opm_top/final/opm_top.gds``
   * - LEF abstract
     - ``build/opm_top/views/opm_top.lef``
   * - Liberty, SS and FF
     - ``build/opm_top/views/opm_top_slow.lib``, ``..._fast.lib``
   * - netlist
     - ``build/opm_top/final/opm_top.v``
   * - SPEF, each corner
     - ``build/opm_top/final/opm_top_CORNER.spef``
   * - SDC, by mode
     - ``constraints/opm_top.sdc``, ``constraints/opm_top_shift.sdc``

Each timing view is written in a session with one corner loaded, from an
SDC without the driving-cell lines, because with several corners loaded
the fast view takes the slow corner's clock-to-output.

Clocks and resets
-----------------

* ``core_clk`` enters on the west edge. The block builds its own tree down
  to the partitions and the strip's registers, and its port budgets count
  from the mean arrival at the port registers. The chip's tree must
  deliver ``core_clk`` to the pin with the same latency that the block's
  Liberty view assumes for its port paths.
* ``apb_clk`` is asynchronous to ``core_clk``. Every crossing inside the
  block goes through synchronizers; the chip needs no exception between
  the two clocks beyond those in the block's SDC.
* Both resets are asynchronous at the pins and synchronized inside. Both
  clocks must run while a reset is applied. The core reset must last at
  least 48 core cycles, the APB reset at least 4 APB cycles.

Pins
----

The tap and the result stream share the south edge. The tap pins follow
the carrier-recovery neighbour's symbol-major order, given in the pin
order file of stepping A, and the result pins sit at the east end in
stepping A and at the west end in stepping B, in the same order. APB, scan,
clocks and resets are on the west edge.

.. list-table:: Port budgets (SS, from the mean clock arrival at the port registers)
   :header-rows: 1

   * - Ports
     - Stepping A
     - Stepping B
   * - ``tap_valid``, ``tap_data``
     - input 400 ps
     - input 485 ps
   * - ``result_valid``, ``result_data``, ``result_ready``
     - input and output 355 ps
     - input and output 445 ps
   * - APB
     - input and output 4.0 ns
     - input and output 4.0 ns
   * - every port in scan shift
     - input and output 4.0 ns at 10 ns
     - same

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
5 fF load.

Power
-----

The block's grid ends in an M8 and M9 mesh. VDD and VSS bumps stand at
40 um pitch for each rail. The static IR budget is 3% in all: 2.4% at the
top and 0.6% in each partition. Each SRAM is counted at 3 mW.

Scan
----

``scan_en`` selects shift on every scan flop and opens every clock gate's
test enable. Chain 4 n + k is chain k of instance n; chains 32 to 34 are
the top's core chains and chain 35 its APB chain. Each chain shifts at
100 MHz. The scan outputs are not registered, so the tester's strobe
follows the chip's own output budget.
