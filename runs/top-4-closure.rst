Top closure after run top-3
===========================

Run top-3 passed 27 sign-off checks and failed LVS on n-well taps. The
review of that run added three items at the top: one tap master at every
level, the partition's abstract with supply pins on M6 only, and a check of
the clock skew across the levels. This record follows the runs that
decided them. The router's figures are at route, SS setup and FF hold.

N-well taps
-----------

Sign-off's well check on top-3 reported::

    fail wells: 3656 n-wells reach no tap (fill every row): 524.421,243.54 um, ...

The top listed LVT first (``ASAP7_USE_VT = LVT RVT``), so the flow tapped
the top's rows with ``TAPCELL_ASAP7_75t_L``, while every partition row
carries ``TAPCELL_ASAP7_75t_R``. The check counts as taps the masters that
the top itself places, so the partitions' taps were not among them. The
top now names the RVT tap. With the rebuilt top (commit 10f7486) the item
passes::

    PASS  lvs          7 of 7 items passed, 768 s

The pending row, which had called this a fault of the command, is gone.

Supply pins of the partition
----------------------------

The abstract listed every rail and strap of VDD and VSS (M1, M2, M5 and M6)
as pin shapes. ``scripts/abstract_supply_pins.py`` now keeps the 81 VDD and
84 VSS shapes on M6 and drops 479 and 480 shapes on the other layers, which
the abstract's full-size obstructions cover. The top's own IR estimate
(``make top-ir``, placed top, 90 mW a partition) then reads every supply
shape as joined (``PSM-0040 All shapes on net VDD are connected``, and the
same for VSS), where it had warned of unjoined pins on each partition. It
gives 1.35% on VDD and 1.02% on VSS against the top's 2.4% share.

Clock skew across the levels
----------------------------

``make check-clock-skew`` reads both levels flat, as the flat timing does,
and measures for every boundary path how late the capturing register is
clocked after the launching one, against the launching flop's
clock-to-output less the 8 ps hold uncertainty (the Specification, Clocks
and budgets). On the top-3 layout it failed at FF out of the south row::

    FAIL: clock skew FF: register bus out of partitions: capture 27.1 ps after launch at reg_rdata_stage2[68]$_DFFE_PP_, over its 21.5 ps limit
    FAIL: clock skew FF: dump stream out of partitions: capture 28.6 ps after launch at dump_last_stage2[2]$_SDFF_PP0_, over its 19.2 ps limit

The top's tree reached the south row's clock pins 232 to 239 ps at FF and
the north row's 246 to 255 ps, and the strip's stage-2 registers later
still. Least margins by copy, dump stream out of the partitions at FF:

.. list-table::
   :header-rows: 1

   * - Layout
     - u_monitor_0
     - u_monitor_1
     - u_monitor_2
     - u_monitor_3
     - u_monitor_4 to 7
   * - top-3
     - -7.6
     - -6.2
     - -9.3
     - -1.8
     - +10.2 to +21.4
   * - south row delayed
     - +5.6
     - +7.2
     - +5.2
     - +13.2
     - +9.9 to +20.8

A first attempt bounded the tree builder's skew at 10 ps instead of 30. It
changed nothing: the builder keeps 52 ps back for what legalizing and
routing add and reported that the bound was already taken up.

The fix puts one BUFx12 of the tree ahead of each south-row partition's
clock pin (``TOP_DELAYED_PARTITIONS`` in the flow's settings), which moves
those copies 12 to 15 ps later at FF. Their inputs keep at least 14.5 ps of
margin. At route the top's setup went from +47.1 to +44.4 ps and hold from
+6.9 to +8.4 ps.

Registers that capture result_ready
-----------------------------------

Stepping B's first ECO on the south-row build missed sign-off setup by
0.5 ps, from ``result_ready`` into ``u_result_stream.result_data[17]``. The
tree clocks the 68 registers that capture ``result_ready`` about 75 ps
before the mean port arrival, so B's 445 ps budget leaves the path from
the pin 304 ps, which the ECO's repair did not reach (see
``top-b-1-eco.rst``). One BUFx12 per leaf net ahead of those registers
moves them later. A first try hung all 68 on one buffer from a single leaf,
which clocked them 80 ps late at FF and left hold +1.9 ps at route; one
buffer per leaf (six leaves) gave setup +41.5 ps and hold +6.2 ps at route.

With both changes (commit 40e459c) a partial sign-off of the top passed
parasitics, electrical and slack, the clock skew check passed at both
corners (least margin +1.8 ps, register bus out of ``u_monitor_4`` at FF)
and flat timing passed in both modes (+19.3 ps setup at SS, +3.5 ps hold at
FF).

Release run
-----------

``make signoff`` from a clean checkout of commit 160ed62 rebuilt this
layout with the same figures and gave ``SIGNOFF PASS opm_top: 29 passed``
(``signoff-opm_top.txt``). Against top-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - release
   * - setup at SS (ps)
     - +49.9
     - +48.6
   * - hold at FF (ps)
     - +4.5
     - +3.5
   * - port register skew (ps)
     - 10.1
     - 25.0
   * - static IR drop at the top
     - 0.49%
     - 2.21%
   * - flat setup at SS, hold at FF (ps)
     - +19.3, +3.0
     - +19.3, +3.5

Setup and hold are 1.3 and 1.0 ps below top-3. Both follow from the clock
changes above: the delayed south row and result_ready capture registers
move the capture and launch edges of the paths through them, and the
flow repairs hold to its 10 ps margin before routing, which sign-off then
reads lower. The port register skew rose for the
same reason (the result_ready capture registers are port registers) and
stays under the 30 ps window. Sign-off's IR drop at the top rose from
0.49% to 2.21% with the M6-only abstract: the partitions' current now
enters through their M6 pins, where the earlier abstract let the analysis
feed it through every rail. With the partition's 0.44% the block's drop is
2.65%, under the 3% budget, and the top's share stays under its 2.4%.
