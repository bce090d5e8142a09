Stepping B: the clock tree frozen with its sinks
================================================

The requirements for stepping B (ECO, stepping B): "The clock tree is
frozen: no clock buffer, gate or sink is added, moved or resized." Every
register is a sink of the tree.

What stepping B did up to release 1.1
-------------------------------------

Up to release 1.1 (base digest of 855e552, the B of release run r-23),
B's ECO took the scan flops off its list of barred cells, so that repair
could give a result register a stronger drive. ``repair_timing`` then
resized registers, and legalization moved some of the resized ones. The
frozen table's except list, which ``make top-b-except`` wrote from the
removed and moved cells, therefore held registers, and sign-off's
``clock_tree`` item of the ``[frozen]`` table, to which that list applies,
could not fail on them. Release 1.0's list held 26 such flops and 27a813c's
39.

That B was built again at 34c86c7 (clean clone, empty ``build/``; it
matched the committed base digest) and counted with the new ECO count
of 961ace6 (below)::

    opm_top: 112 added, 183 removed, 237 resized (68 of them registers), 145 moved; 575 disturbed, 2.61% against 3.0%
    opm_top: clock tree: 5020 cells, sinks and registers before the ECO; 0 added, 0 removed, 68 resized, 30 moved
    opm_top: except list not written: 30 of its 328 cells stand in the clock tree or are registers
    eco count: FAIL

The 68 resized registers are all 64 of ``u_result_stream.result_data[*]``,
``result_valid``, ``output_last``, ``skid_word[51]`` and
``u_tap_spine.data_stage1[361]``, each an RVT SDFHx1 in A: 18 became LVT
SDFHx1, 10 SDFHx2 (9 LVT), 37 SDFHx3 (36 LVT) and 3 LVT SDFHx4. The 30
moved ones are 28 of ``u_result_stream.result_data[*]``,
``u_result_stream.skid_word[51]`` and ``u_tap_spine.data_stage1[361]``.
No clock buffer was added, removed, resized or moved. That B is no longer
built; the cut of it in ``tests/cases/eco_except_bad`` is the generator's
bad case.

What changed
------------

* ``tools/top_b.mk``: the ECO's repair is barred from every register
  master (A's barred cells, the scan flops and ``DFF*``), with or without
  the margin flow.
* ``eco/opm_top_b.tcl``: before any change the ECO takes every instance on
  a clock net (the tree's buffers and gates, the partitions and the
  registers they clock) and every register (``all_registers``), 5,020 in
  all, and checks each one's master, place and orientation again before
  the database is written; it stops with an error if any was added,
  removed, resized or moved. Repair never sizes or buffers a clock net,
  and the legalizer moves only new and resized cells, so none can change.
* ``scripts/eco_count.py``: reads the clock nets (``USE CLOCK``) and the
  register masters of both layouts and fails on any clock-tree cell or
  register added, removed, resized or moved; the disturbed count says how
  many of the resized cells are registers; with ``--write-except`` it
  writes no list that would hold one of them and fails. Its bad cases:
  ``tests/cases/eco_count_bad`` (a resized register and a moved clock
  buffer added) and ``tests/cases/eco_except_bad`` (cut from the B above:
  23 registers resized and 11 moved in the cut), both in CI.

Trials
------

On stepping A as built from the clean clone (the same A as release run
r-23's: B at 34c86c7 rebuilt equal to the committed digest), each B timed
by sign-off's ``frozen``, ``electrical``, ``slack`` and ``clocks`` checks
in folders of their own.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO
     - Router's setup at SS, routed (ps)
     - Sign-off setup / hold (ps)
     - Disturbed
     - Outcome
   * - f-1
     - registers barred (cfa91ac)
     - +21.7 (``result_ready``), outputs +36.9
     - +26.3 / +4.4
     - 434 (1.97%), 0 registers
     - electrical fails: 3 pins over 320 ps at SS, worst ``load_slew12595/A``
       345.5 ps; frozen, slack and clocks pass
   * - f-2
     - as f-1, repair to 280 ps over the design (419b0f3)
     - +27.8 (``result_ready``), outputs +39.8
     - +32.6 / +4.3
     - 568 (2.57%), 0 registers
     - frozen, electrical (worst 259.3 ps), slack and clocks pass; own
       flat timing +13.2 / +5.3 ps, clock skew across levels +8.0 ps at FF

In f-1 the three pins over the limit are the inputs of repeaters that
repair put on the result outputs' new routes, each driven over a long wire
by a cell of stepping A (``rebuffer8702``, the INVx2 ``_12536_`` and the
INVx3 ``_12502_``). Up to release 1.1 a resized result register drove
those wires; with the registers frozen, A's drivers stay and the
estimates on global routes read their transition below what extraction
gives. The 280 ps limit over the design for the repair (``ECO_DESIGN_SLEW``,
a trial knob of release 1.1, now the default) gives 40 ps of room under
sign-off's 320 ps; it resized 139 more cells than f-1. B's base digest and
except list were written again from f-2 (7aae556). f-2's own flat timing
and skew checks ran on the trial folders, with the partition's slack
check run alone for its parasitics.

The ECO's log of f-2::

    eco: 5020 clock-tree cells and registers frozen
    eco routed: slow setup: result_ready 27.5 ps, result outputs 50.4 ps, tap 71.6 ps, design 27.5 ps
    eco rerouted: slow setup: result_ready 27.8 ps, result outputs 39.8 ps, tap 71.6 ps, design 27.8 ps
    eco: 0 of 5020 clock-tree cells and registers changed

and its count::

    opm_top: 159 added, 175 removed, 192 resized (0 of them registers), 142 moved; 568 disturbed, 2.57% against 3.0%
    opm_top: clock tree: 5020 cells, sinks and registers before the ECO; 0 added, 0 removed, 0 resized, 0 moved
    eco count: PASS

The except list holds the 175 removed and 142 moved cells, none a
register or a cell of the clock tree, so sign-off's ``clock_tree`` item
judges every sink.

B1's metal-only ECO on f-2's B took the same 49 spares into use and changed
84 nets, masks M1 to M4 and V1 to V3; its count found no cell changed and
the 5,020 clock-tree cells and registers as in B.

Release run release-1.2-2
-------------------------

``make signoff THREADS=8`` ran from 08:46 to 11:41 (2 h 55 min, exit 0) in
a fresh clone of bdf977d with an empty ``build/``. It built every level:
the partition and A from synthesis, B by its ECO, whose base layers matched
the committed digest (``base digest: PASS``) before B1's ECO was built on
it. A CI run of bdf977d (24 of 24 steps, 1,424 s) ran beside the build.
Sign-off gave SIGNOFF PASS at the partition (27 checks), A (28), B (29) and
B1 (29); every own check passed and every bad case failed as planted
(``runs/own-checks-release.txt``). The sign-off figures in
``runs/signoff.csv`` are those of the first run below, to the last digit.
The four final DEFs are byte for byte those of the first run, and the
four GDS files equal theirs once the date fields of the library and cell
headers are blanked. Afterwards ``make monitor-final monitor-views
top-final top-b top-b1 top-b1-synth THREADS=8`` in the same clone ran no
stage and changed no stamp. The least free memory logged was 14.3 GB.

First release run release-1.2 (built nothing)
---------------------------------------------

This run is not the release's sign-off, since it built no level. The clean
clone of these trials, with nothing changed in it, was moved
forward by fast-forward to 7aae556 (B's digest and except list of f-2),
and ``make signoff THREADS=8`` ran there from 04:43 to 07:06 (exit 0). Its
``build/`` had been empty when the clone was made at 34c86c7; every stage
had since been built in it, each by ``make`` where its inputs' content
changed, and the run found all of them up to date: the partition and A
as built at 34c86c7 (their inputs did not change after it), B as built
at 419b0f3 and matched with the committed digest by ``check-top-b-base``,
B1 as built on that B. The end of a CI run of 68a592e (24 of 24 steps,
1,286 s) and a timing run of sign-off on that B1 (frozen, clocks, slack,
electrical; its own folder) ran beside its first minutes. The least free
memory logged was 13.3 GB, with B1's sign-off starting beside A's and
B's.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF (ps)
     - Other figures
   * - ``opm_monitor``
     - SIGNOFF PASS, 27 checks
     - +22.0 / +11.4
     - port skew 12.0 ps, clock transition 31.8 ps, IR 0.37%, DRC 0
   * - A
     - SIGNOFF PASS, 28 checks
     - +67.1 / +4.6
     - port skew 34.9 ps, IR 2.21%, DRC 0
   * - B
     - SIGNOFF PASS, 29 checks
     - +32.6 / +4.3
     - frozen 5 of 5 (317 cells excepted, none a register or clock-tree
       cell), 568 disturbed (2.57%), IR 2.21%, DRC 0
   * - B1
     - SIGNOFF PASS, 29 checks
     - +13.7 / +4.3
     - frozen 16 of 16, 49 spares, 84 nets, IR 2.21%, DRC 0

B's worst setup path runs from ``result_ready`` into
``u_result_stream.output_last``. The partition's and A's figures equal
release run r-23's (run record margin-1), as their layouts do.

Own checks, all passing on the design, every bad case failing as planted
(``runs/own-checks-release.txt``): SLVT 1.3% in the partition and 1.2%
over the block; flat timing A +32.1 / +5.3, B +13.2 / +5.3 (``result_ready``
into ``result_data[27]``), B1 +4.4 / +5.3 (into ``spare_08_flop_1``);
clock skew across the levels at A, B and B1 with +8.0 ps least margin at
FF; scan, reset from X, floorplans, spares, equivalence of the placed
partition and of A and B; B's ECO count with the clock tree::

    opm_top: 159 added, 175 removed, 192 resized (0 of them registers), 142 moved; 568 disturbed, 2.57% against 3.0%
    opm_top: clock tree: 5020 cells, sinks and registers before the ECO; 0 added, 0 removed, 0 resized, 0 moved

Against release 1.1 (r-23), B's sign-off setup is 6.2 ps less (+32.6
against +38.8; release 1.0 +25.5), its hold 0.1 ps less, and its
disturbed share 0.04 points less; B's flat setup is 12.6 ps more (+13.2
against +0.6) and B1's 2.0 ps more. The registers of the result stream
keep A's sizes and places, and the result outputs are driven through the
buffers that repair added.
