Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% derates, 10% on the SRAM's typical-only view, 27 ps setup
and 8 ps hold uncertainty, ideal clocks before the clock tree. Hold at
placement is also ideal-clock. Figures that rest on the SRAM's typical-only
timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2)
     - Record
   * - monitor-1
     - opm_monitor, ADAPT_LANES 2
     - b3e2cdf (RTL), 2fa8f64 (flow, first outline)
     - placed
     - +11.1
     - 0
     - not read
     - not routed
     - not routed
     - 9,512 cells in 18,171 core (52.3%)
     - monitor-1-lanes.rst
   * - monitor-2
     - opm_monitor, ADAPT_LANES 1
     - 1640d12
     - placed
     - +21.3
     - 0
     - not read
     - not routed
     - not routed
     - 8,372 cells in 16,131 core (51.9%)
     - monitor-1-lanes.rst
   * - top-1
     - opm_top on the monitor-1 views
     - 3691665 (flow), views of monitor-1
     - placed
     - +83.3
     - 0
     - +24.4
     - none in a trial global route
     - not routed
     - die 638.9 x 315.4
     - top-1-floorplan.rst
   * - top-2
     - opm_top on the monitor-2 views
     - 1640d12
     - placed
     - +47.9
     - 0
     - +23.6
     - not run
     - not routed
     - die 604.4 x 300.2
     - top-1-floorplan.rst
   * - monitor-3
     - opm_monitor, routed
     - 5e56780
     - final, extracted; sign-off in full
     - +16.9 (sign-off +18.0)
     - 0
     - +9.9 at FF (sign-off)
     - none (3 edges over adjusted capacity with free tracks)
     - 0
     - 39,373 cells, 53.8% of the core
     - monitor-3-route.rst
   * - top-3
     - opm_top, routed on the monitor-3 views
     - cb5335a
     - final, extracted; sign-off of timing and layout on the run before
     - +47.1 (sign-off +56.7 on the run before)
     - 0
     - +6.9 at FF (sign-off +11.4 on the run before)
     - none (130 edges over adjusted capacity with free tracks)
     - 0
     - 21,420 cells, die 604.4 x 300.2
     - top-3-route.rst
   * - top-4a
     - opm_top, tree skew bound 10 ps (not kept)
     - 155321e with the bound changed for the trial
     - route
     - +47.1
     - 0
     - +6.9 at FF
     - not read
     - not read
     - unchanged
     - top-4-closure.rst
   * - top-4
     - opm_top: RVT tap, M6 supply pins, south row and result_ready clock delays
     - 40e459c
     - final; sign-off of parasitics, electrical and slack
     - +41.5
     - 0
     - +6.2 at FF
     - not read
     - not read
     - 21,359 cells (fill and taps not counted)
     - top-4-closure.rst
   * - b-1
     - stepping B on the top-3 layout with the RVT tap
     - 727ad03
     - ECO routed; sign-off of frozen, structure, slack, equiv
     - +17.6 (sign-off +5.5)
     - 0
     - +5.6 at FF (sign-off +3.1)
     - not read
     - 0 after the router
     - 578 disturbed (2.70%)
     - top-b-1-eco.rst
   * - b-2
     - stepping B on the south-row delay build
     - 38e69dd
     - ECO routed; sign-off of frozen and slack
     - +11.7 (sign-off -0.5)
     - -0.5 (sign-off)
     - +7.9 at FF (sign-off +5.9)
     - not read
     - 0 after the router
     - 584 disturbed (2.73%)
     - top-b-1-eco.rst
   * - b-3, b-4
     - stepping B, repair margins (not kept)
     - 38e69dd with the ECO script changed
     - ECO routed
     - +24.0, +9.9
     - 0
     - +7.6, +9.4 at FF
     - not read
     - 0 after the router
     - 1,306 and 1,197 disturbed (over 3%)
     - top-b-1-eco.rst
   * - b-5
     - stepping B on top-4
     - 40e459c
     - ECO routed; sign-off of frozen and slack
     - +35.5 (sign-off +25.5)
     - 0
     - +5.6 at FF (sign-off +2.5)
     - not read
     - 0 after the router
     - 589 disturbed (2.76%)
     - top-b-1-eco.rst
   * - release-1
     - opm_monitor
     - 160ed62, clean checkout
     - final; full sign-off: SIGNOFF PASS
     - +18.0
     - 0
     - +9.9 at FF
     - not read; sign-off's routing check passes
     - 0
     - 39,373 cells, 53.8% of the core
     - signoff-opm_monitor.txt
   * - release-1
     - opm_top, stepping A
     - 160ed62, clean checkout
     - final; full sign-off: SIGNOFF PASS
     - +48.6
     - 0
     - +3.5 at FF
     - not read; sign-off's routing check passes
     - 0
     - 21,351 cells, die 604.4 x 300.2
     - signoff-opm_top.txt, top-4-closure.rst
   * - release-1
     - opm_top_b, stepping B
     - 160ed62, clean checkout
     - ECO final; full sign-off: SIGNOFF PASS
     - +25.5
     - 0
     - +2.5 at FF
     - not read; sign-off's routing check passes
     - 0
     - 21,274 cells, 589 disturbed (2.76%)
     - signoff-opm_top_b.txt, top-b-1-eco.rst
   * - spares-1
     - opm_monitor with 40 spare clusters
     - 329645f
     - final; sign-off --only slack,electrical
     - +25.2
     - 0
     - -6.6 at SS, -5.7 at FF (tap inputs)
     - not read
     - not read
     - 52.4% placed
     - spares-1.rst
   * - spares-2
     - opm_monitor, inputs repaired 20 ps below the SDC's minimum
     - 35b43c0
     - final; sign-off --only slack
     - +27.0
     - 0
     - +5.4 at FF
     - not read
     - not read
     - 52.4% placed
     - spares-1.rst
   * - spares-3
     - opm_top_b on the top with spares, sizing down in its repair
     - 35b43c0 with the ECO change of f23bbd0
     - ECO final; sign-off --only slack
     - -0.4 (tap input)
     - -0.4
     - +8.6 at FF
     - not read
     - 0 after the router
     - 721 disturbed (3.14%)
     - spares-1.rst
   * - spares-4
     - opm_top and opm_top_b, tap paths built for B's budget
     - e13cf1d
     - final and ECO final; sign-off --only slack
     - A +44.5, B +3.7
     - 0
     - A +6.7, B +7.3
     - not read
     - 0 after the router
     - 596 disturbed in B (2.60%)
     - spares-1.rst
   * - b1-1
     - opm_top_b1, spares nearest their inputs
     - e13cf1d
     - ECO final; sign-off --only frozen,slack
     - -68.6
     - -70.5
     - +6.8 at FF
     - not read
     - 0 after the router
     - 0 cells changed, 34 spares in use
     - top-b1-1-eco.rst
   * - b1-2
     - opm_top_b1, decode taps buffered beside their nearest pins
     - da814b2
     - ECO final; sign-off --only frozen,slack
     - +3.2
     - 0
     - +6.6 at FF
     - not read
     - 0 after the router
     - 0 cells changed, 43 spares in use; electrical failed on a turn bit's slew (0.3214 ns)
     - top-b1-1-eco.rst
   * - b1-3
     - opm_top_b1, every tapped net buffered
     - f1934e3
     - ECO final; sign-off --only frozen,slack,electrical
     - +3.2
     - 0
     - +7.1 at FF
     - not read
     - 0 after the router
     - 0 cells changed, 50 spares in use
     - top-b1-1-eco.rst
   * - release-1.1
     - opm_monitor
     - e13cf1d, clean checkout
     - final; full sign-off: SIGNOFF PASS
     - +27.0
     - 0
     - +5.4 at FF
     - not read; sign-off's routing check passes
     - 0
     - 40,662 cells, 52.4% placed
     - signoff-opm_monitor.txt, spares-1.rst
   * - release-1.1
     - opm_top, stepping A
     - e13cf1d, clean checkout
     - final; full sign-off: SIGNOFF PASS
     - +44.5
     - 0
     - +6.7 at FF; flat -3.8
     - not read; sign-off's routing check passes
     - 0
     - 22,896 cells, die 604.4 x 300.2
     - signoff-opm_top.txt, spares-1.rst
   * - release-1.1
     - opm_top_b, stepping B
     - e13cf1d, clean checkout
     - ECO final; full sign-off, frozen failed on release 1.0's except list
     - +3.7
     - 0
     - +7.2 at FF; flat -3.1
     - not read; sign-off's routing check passes
     - not run (stopped during DRC)
     - 596 disturbed (2.60%)
     - signoff-opm_top_b.txt, spares-1.rst
   * - release-1.1-b1
     - opm_top_b1, stepping B1
     - f1934e3, clean checkout
     - ECO final; full sign-off: 29 pass, levels fails (partition report from another checkout)
     - +3.2
     - 0
     - +7.1 at FF; flat -3.2
     - not read; sign-off's routing check passes
     - 0
     - 0 cells changed, 50 spares in use
     - signoff-opm_top_b1.txt, top-b1-1-eco.rst
   * - top-5-a
     - opm_top, stepping A: front buffers ahead of every partition's clock pin
     - 6d12312 with the first delay list (working tree)
     - final; sign-off parasitics and slack only
     - +53.0
     - 0
     - +5.8 at FF; skew across levels -0.6 at FF
     - not read
     - not read
     - 22,896 cells
     - top-5-skew.rst
   * - top-5-b
     - opm_top, steppings A, B and B1: pin buffer and front chain (kept)
     - 6d12312, a69ca33
     - final; sign-off parasitics and slack only; own skew and flat checks
     - A +42.5, B +8.1, B1 +9.6
     - 0
     - A +8.0, B +8.2, B1 +7.7 at FF; skew least +0.4 (A), +0.5 (B, B1); flat A +1.7, B +6.8, B1 +6.6
     - not read
     - not read
     - B 632 disturbed (2.75%), B1 51 spares
     - top-5-skew.rst, top-b1-1-eco.rst
   * - top-5-c
     - opm_top, steppings A and B: delays recentred (not kept)
     - 6d12312 with a second delay list (working tree)
     - final; sign-off parasitics and slack only
     - A +43.5, B -5.4
     - B -54.6
     - A +6.3 at FF; skew least +1.0 (A)
     - not read
     - not read
     - B 2,064 disturbed (9.0%)
     - top-5-skew.rst
   * - release-1.1-2
     - opm_monitor
     - 27a813c, clean checkout (make signoff)
     - final; full sign-off: SIGNOFF PASS, 28 checks
     - +27.0
     - 0
     - +5.4 at FF
     - not read; sign-off's routing check passes
     - 0
     - 40,662 cells, 52.4% placed
     - signoff-opm_monitor.txt
   * - release-1.1-2
     - opm_top, stepping A
     - 27a813c, clean checkout (make signoff)
     - final; full sign-off: SIGNOFF PASS, 29 checks
     - +42.5
     - 0
     - +8.0 at FF; flat +1.7; skew across levels least +0.4
     - not read; sign-off's routing check passes
     - 0
     - 22,939 cells, die 604.4 x 300.2
     - signoff-opm_top.txt, top-5-skew.rst
   * - release-1.1-2
     - opm_top_b, stepping B
     - 27a813c, clean checkout (make signoff)
     - ECO final; full sign-off: SIGNOFF PASS, 30 checks
     - +8.1
     - 0
     - +8.2 at FF; flat +6.8
     - not read; sign-off's routing check passes
     - 0
     - 632 disturbed (2.75%)
     - signoff-opm_top_b.txt, top-5-skew.rst
   * - release-1.1-2
     - opm_top_b1, stepping B1
     - 27a813c, clean checkout (make signoff)
     - ECO final; full sign-off: SIGNOFF PASS, 30 checks
     - +9.6
     - 0
     - +7.7 at FF; flat +6.6; skew across levels least +0.5
     - not read; sign-off's routing check passes
     - 0
     - 0 cells changed, 51 spares in use
     - signoff-opm_top_b1.txt, top-b1-1-eco.rst
   * - margin-1-m
     - opm_monitor: hold ECO after routing at FF (margin 12), SLVT back to LVT (trials m-1 to m-7)
     - working trees 9752489 to 8c2bde5 (MARGIN_FLOW=on)
     - final; sign-off slack and electrical only
     - +19.2
     - 0
     - +11.0 at FF
     - not read
     - not read
     - 28 buffers added, 17 resized, 829 SLVT cells to LVT (1.7% SLVT)
     - margin-1.rst
   * - margin-1-w
     - opm_top, steppings A and B on margin-1-m: repair aimed 40 ps up, result stream for B's budgets, tap hold chains trimmed (trials t-1 to w-5)
     - working trees 9752489 to 8c2bde5 (MARGIN_FLOW=on)
     - final; sign-off slack and electrical only; own skew check on A
     - A +74.5 to +82.6; B -1.7 to +0.5 (result_ready)
     - 0 at A; B fails on result_ready (w-5)
     - A +4.4 to +7.1, B +4.3 to +7.1 at FF; skew across levels -10.4 at FF (A)
     - not read
     - not read
     - B 656 to 716 disturbed (2.81% to 3.06%)
     - margin-1.rst
   * - margin-1-p
     - both levels: input register clocks moved in the partition, per-copy clock delays recentred, setup ECO at the top (trials p-1 to p-7; p-5 as MARGIN_FLOW=on builds)
     - working trees 2ff7b5d to the commit of the record (MARGIN_FLOW=on)
     - final; sign-off slack and electrical only; own skew check on A
     - p-5: partition +24.9, A +72.9, B +22.4 (result outputs)
     - 0 at the partition and A; B under its +25.5 aim
     - p-5: partition +11.3, A +7.4, B +7.2 at FF; skew across levels least +7.3 at FF (A)
     - not read
     - not read
     - p-5: B 580 disturbed (2.62%)
     - margin-1.rst
   * - margin-1-b
     - opm_top_b on p-5's A: transition limit of 150 ps at the result outputs in B's ECO (trial b-1)
     - working tree at 2160b4c with d417a10 and ce5e139 (MARGIN_FLOW=on)
     - final; sign-off slack and electrical only; own checks of A and B
     - B +37.0 (alarm adders; result_ready +40.2); flat B +7.1
     - 0
     - B +4.9 at FF; flat +9.0; skew across levels least +7.3 at FF
     - not read
     - not read
     - B 599 disturbed (2.71%)
     - margin-1.rst
   * - margin-1-r1
     - all levels, margin flow on by default: release run, make signoff in a clean clone
     - 6a35d0d
     - final; full sign-off
     - partition +24.9, A +72.9, B +37.0, B1 +9.7
     - 0
     - partition +11.3, A +7.4, B +4.9, B1 +4.9
     - not read
     - 0 (drc passes at every level)
     - B 599 disturbed (2.71%); partition's clock check fails (port skew 72.3 ps at SS); the tops fail levels only
     - margin-1.rst
   * - margin-1-r3
     - opm_monitor post-CTS moves bounded at the slow corner and by the tree's clock transition (r-2, r-3); A and B on r-3
     - working tree at 6a35d0d with ce3053e's flow
     - final; sign-off clocks, slack and electrical
     - r-3: partition +16.9, A +72.5, B -8.3 (result_ready)
     - B misses
     - r-3: partition +11.1, A +2.5, B +2.4 at FF
     - not read
     - not read
     - r-3: B 985 disturbed (4.39%); A's electrical check fails on apb_rst_n
     - margin-1.rst
   * - margin-1-r5
     - opm_monitor moves bounded by a 75 ps clock transition limit (r-5); A and B on it with the top's port buffer and delay changes (r-5 to r-7)
     - working trees from af46b09 (MARGIN_FLOW=on)
     - final; sign-off clocks, slack and electrical (partition), slack and electrical (tops); own skew check on A
     - r-5: partition +23.8; A +55.1 to +69.4; B +3.5 to +20.2 (result_ready)
     - B under its +25.5 aim
     - partition +10.9; A +3.0 to +7.1; B +0.8 to +6.7 at FF; skew across levels fails on A
     - not read
     - not read
     - B 748 to 1,021 disturbed (3.40% to 4.44%); A's electrical check fails on apb_rst_n in r-5 only
     - margin-1.rst
   * - margin-1-r10
     - opm_monitor: SRAM clocks fed through buffers of their own, input hold chains trimmed (r-8 to r-10c)
     - working trees from af46b09 (MARGIN_FLOW=on; r-10c as ec28662 builds it)
     - final; sign-off clocks, slack and electrical
     - r-10c: +22.0 (win_freeze)
     - 0
     - r-10c: +11.4 at FF; port skew 12.0 / 9.5 / 8.3 ps at SS / TT / FF
     - not read
     - not read
     - r-10c: 1.3% SLVT, 0 input registers moved
     - margin-1.rst
   * - margin-1-r14
     - opm_top, steppings A and B on the partition of r-10 or r-10c: delays recentred, result slice, sizes given back in B's ECO (r-11 to r-15; r-14 as 822271a builds it)
     - working trees from ec28662 (MARGIN_FLOW=on)
     - final; sign-off slack and electrical; own skew check on A
     - r-14: A +89.4, B +5.0 (result_ready)
     - B under its +25.5 aim
     - r-14: A +5.7, B +5.7 at FF; skew across levels least +7.9 at FF (A)
     - not read
     - not read
     - r-14: B 651 disturbed (2.92%)
     - margin-1.rst
   * - margin-1-r19
     - opm_top, steppings A and B: three tree buffers ahead of the result_ready capture registers, A's own budget on the result outputs (r-18, r-19); B's ECO with A's barred cells but the scan flops, and a setup round on extracted wires (r-19b, r-19c)
     - working trees at da18038 with the changes of 1603f50 and 88830a9 (MARGIN_FLOW=on)
     - final; sign-off slack and electrical (no clock check); own skew check on A
     - r-19c: A +77.1, B +28.5 (result_ready)
     - 0
     - r-19c: A +6.4, B +7.4 at FF; skew across levels least +7.3 at FF (A)
     - not read
     - not read
     - r-19c: B 601 disturbed (2.70%)
     - margin-1.rst
   * - margin-1-r20
     - all levels: ``make signoff THREADS=8`` from a clean clone, margin flow as r-19c
     - bc0f31c
     - sign-off, full (the tops' runs side by side; A's and B1's ended by the out-of-memory killer about 21 minutes in)
     - partition +22.0; A and B pass; B1 -17.9 (spare flop of the running index)
     - B1 misses
     - partition +11.4 at FF; A, B and B1 pass
     - 0 (routed)
     - not read at the tops
     - partition SIGNOFF PASS (27 checks); tops' clock check fails: result_ready capture registers 80.6 ps after the port mean at SS (limit 44.4)
     - margin-1.rst
   * - margin-1-r21
     - opm_top, steppings A and B: the result_ready capture clocks held within 30 ps of the port mean
     - worktree at 87b29a4 with a94c9d4's flow (MARGIN_FLOW=on)
     - final; sign-off clocks, slack and electrical
     - A +67.1, B -26.5 (result_ready)
     - B misses
     - A +4.6, B +4.3 at FF
     - not read
     - not read
     - clock check passes at A and B; B 520 disturbed (2.36%)
     - margin-1.rst
   * - margin-1-r22
     - opm_top_b and opm_top_b1 on r-21's A: B's ECO moves result_ready's gates to the capture registers
     - worktree at 87b29a4 with 50b0a1e's flow and ECO (MARGIN_FLOW=on)
     - final; sign-off clocks, slack and electrical (B), slack and electrical (B1)
     - B +38.8 (result_ready), B1 +11.4
     - 0
     - B +4.4, B1 +4.4 at FF
     - not read
     - not read
     - clock check passes at B; B 575 disturbed (2.61%); B1 49 spares in use
     - margin-1.rst
   * - margin-1-r23
     - all levels: ``make signoff THREADS=8`` from a clean clone, margin flow on by default (release run of release 1.1)
     - 33dafd3
     - sign-off, full (B1's top run started half an hour after A's and B's)
     - partition +22.0, A +67.1, B +38.8 (result_ready), B1 +11.4
     - 0
     - partition +11.4, A +4.6, B +4.4, B1 +4.4 at FF
     - 0 (routed)
     - 0 at every level (sign-off's drc)
     - SIGNOFF PASS at all four levels (27, 28, 29, 29 checks); B 575 disturbed (2.61%); B1 49 spares in use; own checks: all pass, every bad case fails as planted; flat B +0.6 / +5.3, clock skew across levels +8.0 at FF
     - margin-1.rst
   * - margin-1-r24
     - opm_top_b on r-23's layouts (worktree build): B's ECO with the result outputs' budget tightened by 30 ps
     - worktree at 291b529 with e3d027d's ECO (MARGIN_FLOW=on, TOP_B_OUTPUT_MARGIN=30)
     - final; sign-off clocks, slack and electrical; own flat timing
     - +34.2 (result_ready); flat +12.5
     - 0
     - +4.3 at FF; flat +5.3
     - 0 (routed)
     - not read
     - electrical fails: one transition 347.4 ps (limit 320); clock check passes; 487 disturbed (2.21%)
     - margin-1.rst
   * - margin-1-r25
     - as r-24, with a 280 ps transition limit over the design for the ECO's repair
     - worktree at 291b529 with 5899411's ECO (TOP_B_OUTPUT_MARGIN=30, TOP_B_DESIGN_SLEW=280)
     - final; sign-off clocks, slack and electrical; own flat timing
     - +32.5 (result_ready); flat +16.1
     - 0
     - +4.1 at FF; flat +5.3
     - 0 (routed)
     - not read
     - clock, slack and electrical checks pass; 516 disturbed (2.34%); B1 not run
     - margin-1.rst
   * - top-b-2-f1
     - opm_top_b on the clean clone's A: ECO with every register master barred and the clock tree checked
     - cfa91ac
     - final; sign-off frozen, electrical, slack and clocks
     - +26.3 (result_ready)
     - 0
     - +4.4 at FF
     - 0 (routed)
     - not read
     - electrical fails: 3 pins over 320 ps at SS, worst 345.5 ps; 434 disturbed (1.97%), no register or clock-tree cell changed
     - top-b-2-frozen.rst
   * - top-b-2-f2
     - as f-1, with a 280 ps transition limit over the design for the repair
     - 419b0f3
     - final; sign-off frozen, electrical, slack and clocks; own flat timing and clock skew
     - +32.6 (result_ready); flat +13.2
     - 0
     - +4.3 at FF; flat +5.3
     - 0 (routed)
     - not read
     - the four checks pass (worst transition 259.3 ps); 568 disturbed (2.57%), no register or clock-tree cell changed; clock skew +8.0 at FF
     - top-b-2-frozen.rst
   * - release-1.2
     - all levels: ``make signoff THREADS=8`` in the trials' clean clone, moved forward to the release commit
     - 7aae556
     - sign-off, full (B1's top run started half an hour after A's and B's)
     - partition +22.0, A +67.1, B +32.6 (result_ready), B1 +13.7
     - 0
     - partition +11.4, A +4.6, B +4.3, B1 +4.3 at FF
     - 0 (routed)
     - 0 at every level (sign-off's drc)
     - SIGNOFF PASS at all four levels (27, 28, 29, 29 checks), but every stage was found up to date, so no level was built in the run: not the release's sign-off; B 568 disturbed (2.57%), 0 registers; own checks: all pass, every bad case fails as planted; flat B +13.2 / +5.3, B1 +4.4 / +5.3, clock skew across levels +8.0 at FF
     - top-b-2-frozen.rst
   * - release-1.2-2
     - all levels: ``make signoff THREADS=8`` in a fresh clone with an empty build/, every level built in the run
     - bdf977d
     - synthesis to GDS at every level, both ECOs, then sign-off, full (B1's top run started half an hour after A's and B's)
     - partition +22.0, A +67.1, B +32.6 (result_ready), B1 +13.7
     - 0
     - partition +11.4, A +4.6, B +4.3, B1 +4.3 at FF
     - 0 (routed)
     - 0 at every level (sign-off's drc)
     - SIGNOFF PASS at all four levels (27, 28, 29, 29 checks); B matched the committed base digest; DEFs byte for byte release-1.2's; own checks: all pass, every bad case fails as planted; a second make of every level afterwards ran no stage
     - top-b-2-frozen.rst

Outlines at RTL freeze
----------------------

The RTL froze at commit 0629c22. The outlines measured then (runs
monitor-3 and top-3):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um^2)
   * - ``opm_monitor``
     - 136.404
     - 118.800
     - 16,204.8
   * - ``opm_top``
     - 604.368
     - 300.240
     - 181,455.4
