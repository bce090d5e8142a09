Stepping B: result bus to the west end
======================================

Stepping B moves the 66 result pins (``result_valid``, ``result_ready``,
``result_data[63:0]``) from the east end of the south edge to the west end,
into the 40 um kept free there, in the same order. The tap input delay
rises to 485 ps and the result stream delays to 445 ps. The RTL, the
partitions, the tap pins and the clock tree's buffers stay as in stepping
A. The tree's sinks did not in the ECO recorded here, nor up to release
1.1: repair resized result registers and legalization moved some of them
(below). From release 1.2 the ECO freezes the whole tree with its sinks
and every register (``top-b-2-frozen.rst``).

``make top-b`` runs ``eco/opm_top_b.tcl`` on a copy of stepping A's routed
top (``build/opm_top/final/opm_top.odb``):

1. extraction and a report of A's layout against B's budgets;
2. the result pins placed by ``eco/pins_b.csv`` (made from A's pin order by
   ``make top-b-pins``), their port buffer trees removed, because they were
   placed for the east end, and the moved nets routed again globally;
3. repair of design rules and setup on the global routes, with every
   unchanged cell locked while new and resized cells are legalized;
4. incremental detailed routing and extraction; a second round of setup
   and hold repair runs only where a path fails on extracted wires (it did
   not run in the final ECO);
5. fill, and the flow's final report and GDS merge with the partitions.

The router's figures below are at SS for setup and FF for hold.

Runs
----

.. list-table::
   :header-rows: 1

   * - ECO
     - Stepping A under it
     - result_ready setup (ps)
     - Design hold (ps)
     - Disturbed instances
     - Outcome
   * - b-1
     - top-3 layout with the RVT tap
     - +17.6 (sign-off +5.5)
     - +5.6 (sign-off +3.1)
     - 578 (2.70%)
     - passed, thin
   * - b-2
     - south-row clock delay added
     - +11.7 (sign-off -0.5)
     - +7.9 (sign-off +5.9)
     - 584 (2.73%)
     - failed sign-off slack
   * - b-3
     - as b-2, repair with a 20 ps setup margin
     - +24.0
     - +7.6
     - 1,306 (6.10%)
     - over the 3% limit: the margin reaches every endpoint
   * - b-4
     - as b-2, repair against result budgets 20 ps tighter
     - +9.9
     - +9.4, tap setup -1.7
     - 1,197 (5.60%)
     - over the limit, and the second round broke the tap
   * - b-5
     - result_ready capture registers clocked one buffer later
     - +35.5 (sign-off +25.5)
     - +5.6 (sign-off +2.5)
     - 589 (2.76%)
     - kept

b-2 missed on ``result_ready`` into ``u_result_stream.result_data[17]``::

    fail setup/func/SS: -0.000488 ns (at least 0), result_ready to u_result_stream.result_data[17]$_DFFE_PP_/D

The capturing registers are clocked about 75 ps before the mean port
arrival, from which the budget counts, and the path from the pin (four
inverters over about 250 um, the enable logic and an OA331) took 304 ps.
The router reads these paths about 12 ps better than sign-off, and the
ECO's repair could not gain more without touching paths far outside the
result stream (b-3, b-4). The cure went into stepping A's tree: one tree
buffer per leaf net ahead of the 68 registers that capture
``result_ready`` (``top-4-closure.rst``). The result outputs, which the
same registers launch, had over 75 ps to give.

Result stream before and after (b-5)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Path (router, SS setup)
     - A's layout, B's budgets
     - Pins moved, old buffers gone
     - After ECO, routed
   * - ``result_ready`` to ``result_data[*]`` enable
     - +17.7 (to ``result_data[9]``)
     - -345.6
     - +35.5 (to ``result_data[7]``)
   * - ``result_data[*]`` registers to pins
     - +77.1 (``result_data[9]``)
     - -300.6
     - +50.7 (``result_data[6]``)
   * - tap to stage 1
     - +41.2
     - +42.0
     - +40.0

The tap's stage-1 paths were planned to keep at least 85 ps of setup in
stepping A for B's 85 ps more input delay. A's layout reads +41.2 ps against
B's 485 ps, so +126.2 ps against A's own 400 ps, and B keeps +40.0 ps.

What moved
----------

``make check-eco-count`` compares the components of A's and B's final DEF,
fill, decap and taps left out (21,359 instances in A's top)::

    opm_top: 156 added, 233 removed, 170 resized, 108 moved; 589 disturbed, 2.76% against 3.0%

The partitions are not touched: B merges the same partition GDS and reads
the same views, so ``opm_monitor`` has 0 disturbed instances. The 233
removed cells are the 68 port buffers and the buffers that the setup repair
took out of the rebuilt chains; the 108 moved cells are resized cells that
legalization shifted. ``signoff/opm_top_b_except.toml`` lists the removed
and moved cells for the frozen table's placement item, written by
``make top-b-except`` from the ECO's layout. The logic and the outline are
kept without exception. The clock tree's buffers are kept too, but not its
sinks: 26 of the moved cells are result registers that repair resized, so
the list, which applies to the frozen table's every item, kept sign-off's
``clock_tree`` item from judging them, and registers resized in place
stood in no list. Against the requirements' frozen clock tree this B is
not acceptable; release 1.2 replaces it (``top-b-2-frozen.rst``).

Sign-off
--------

In the release run (``make signoff`` from a clean checkout of commit
160ed62) the ECO gave the same figures as b-5, and::

    PASS  frozen       5 of 5 items passed, 243 s
            note: placement: frozen.except allows 341 changes
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS opm_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +25.5 ps at SS, hold +2.5 ps at FF; the equivalence of B's final
netlist with the RTL passes in sign-off (equiv and rtl) and in
``make top-b-equivalence``, and flat timing across the levels passes in
both modes (+10.0 ps setup at SS, +2.4 ps hold at FF). The full excerpt is
``signoff-opm_top_b.txt``. Hold in B (+2.5 ps) is below stepping A's
(+3.5 ps) on the same tree: the ECO's hold repair works with no margin,
so that it touches only what the move broke.
