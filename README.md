# SULAWESI-OPM constellation margin monitor

The block measures the constellation margin of a 1.6T coherent DSP on
ASAP7 at 1.125 GHz. Eight hardened copies of the partition `opm_monitor`
each take 4 decided 16-QAM symbols per cycle from a valid-only tap, bin
their errors into 16 x 16 histograms for each of the 16 points (8 SRAMs
per copy), track each point's centroid and covariance by LMS, and estimate
per-point and aggregate SNR and the centroid displacement. The shared top
`opm_top` distributes the tap, runs the window timebase, decodes APB
registers, raises alarms and streams results and histograms on a 64-bit
valid/ready port. Stepping B is an ECO of the routed top that moves the
result bus to the west end of the south edge. Stepping B1 is a metal-only
revision of B, built on spare cells that both levels carry in their base
layers: `LAST_SNR[18:16]` gives the index of the instance with the lowest
SNR, and `ID` reads 0x4F504D02.

![Routed top of stepping A: eight partitions in two rows, the top logic and its wiring in the south strip and the channels](doc/images/opm_top_routed.png)

Stepping A's routed top of release 1.1 (the partitions are drawn as their
abstracts). Stepping B's is `doc/images/opm_top_b_routed.png`, with the
result bus at the west end, stepping B1's is
`doc/images/opm_top_b1_routed.png`, and the routed partition's is
`doc/images/opm_monitor_routed.png`, all from the release run's build of
27a813c.

## Release 1.1

Release 1.1 adds spare cells to both levels and stepping B1. Its A and B
replace release 1.0's in the hand-off; release 1.0 stays buildable from
its release commit 160ed62.

**Release 1.1 is signed off at commit 27a813c**, with one aim of the
release not met: it gave away some margin against release 1.0 (Open
items). One `make signoff` from a
clean checkout of 27a813c, with an empty `build/`, built every level to GDS
with both ECOs (stepping B matched the committed digest of its base
layers), ran the sign-off command on each level, the three tops side by
side, and then the project's own checks.

| Level | Verdict of `signoff run` | Report excerpt |
|---|---|---|
| `opm_monitor` | SIGNOFF PASS, 28 checks | `runs/signoff-opm_monitor.txt` |
| `opm_top`, stepping A | SIGNOFF PASS, 29 checks | `runs/signoff-opm_top.txt` |
| `opm_top_b`, stepping B | SIGNOFF PASS, 30 checks | `runs/signoff-opm_top_b.txt` |
| `opm_top_b1`, stepping B1 | SIGNOFF PASS, 30 checks | `runs/signoff-opm_top_b1.txt` |

The checks that read N/A say why in the excerpts (no antenna rules in the
kit, no `[[rebuilt]]` view or `[[fault]]` listed, nothing frozen at the
partition and at A, and the partition's `levels` has no hardened block
below it). The own checks' summary lines are in
`runs/own-checks-release.txt`. Every own check passed on the design; two
bad cases did not (see Open items); fixed, they fail as planted in a
rerun of the own checks on the release build.
Commits after 27a813c change records, pictures, the README, the picture
target, the excerpt script, those two bad cases and B's clock skew
check in `own-checks-b` only, and add the margin steps on trial behind
`MARGIN_FLOW=on`, which is off by default and leaves the release flow as
it was (Open items). Between 6a35d0d and ed4bcff, and again between
88830a9 and 5cd08a6, the margin flow was the default, each time for one
release run that failed (runs r-1 and r-20 in `runs/margin-1.rst`); at
d34040b, at ec28662 and at 5cd08a6 (the last from an empty `build/`, 8
threads) release 1.1's flow rebuilt stepping B equal to its committed base
digest.

The clock fix of this release: every partition's clock pin now has a tree
buffer and a front chain sized to centre the copy's window between the
strip's launching and capturing registers (Specification, Clocks and
budgets; `runs/top-5-skew.rst`). The release run before it (e13cf1d)
signed off the partition and A, but missed clock skew across the levels
by up to 19.7 ps at FF and flat hold by 3.8 ps.

### Spare cells

Every level carries spare clusters in its base layers (Specification,
Spare cells): 40 in the partition on an 8 by 5 grid, 32 at the top, 14 of
them placed among the control registers and 19 within 30 um of them.
Stepping B1 took 51 of the top's spares into use: 6 SDFHx1, 6 AOI22x1,
9 NAND2x1, 8 NOR2x1, 7 INVx2 and 15 BUFx2, in clusters 01 to 04, 06, 07,
09, 10, 11 and 16. The mapping is in `runs/top-b1-1-eco.rst`: the 19
clusters within 30 um hold the patch twice over in every kind, the 14
placed among the registers in every kind but the buffers (28 for 30). The
spare check passes at every level, and at B1 with the used spares listed.

### Masks that stepping B1 changed

M1, V1, M2, V2, M3, V3 and M4. V4 and M5 to M9 and V5 to V9 are B's,
shape for shape (layer comparison in the B1 build, and sign-off's frozen
check on M5 to M9 and V5 to V9). No cell was added, removed, resized or
moved, fill included.

### Disturbed instances per level

| ECO | Top | Partition |
|---|---|---|
| stepping B on A | 632 (2.75%), limit 3%: 150 added, 251 removed, 221 resized, 108 moved | 0 |
| stepping B1 on B | 0 cells changed; 56 instances rewired: the 51 spares and 5 `access_rdata` registers | 0 |

## Targets and results

Figures from the release run at 27a813c (sign-off and own checks).
Timing is sign-off's, with extracted parasitics, at SS for setup and FF
for hold; "flat" is the own check that times both levels flat.

| Target | Specification | Measured |
|---|---|---|
| core clock, setup at SS | 888 ps, slack >= 0 | partition +27.0 ps, A +42.5 ps, B +8.1 ps, B1 +9.6 ps; flat A +33.2 ps, B +7.6 ps, B1 +7.1 ps |
| hold at FF (and SS) | slack >= 0 | partition +5.4 ps, A +8.0 ps, B +8.2 ps, B1 +7.7 ps; flat A +1.7 ps, B +6.8 ps, B1 +6.6 ps |
| shift mode | 10 ns | setup +573.2 ps at SS, hold as in func |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes |
| tap input delay | A 400 ps, B and B1 485 ps | the top's flow builds the tap paths for 485 ps; B's and B1's worst setup paths are tap inputs |
| result stream delays | A 355 ps, B and B1 445 ps in and out | sign-off slack passes at all three |
| APB delays | 4.0 ns | in the SDC; slack passes |
| clock skew across levels | launch flop's clock-to-output less 8 ps (Specification, Clocks and budgets) | passes at SS and FF for A and B1 in the release run, and for B on the release build with the check added after it; least margin at FF +0.4 ps (A) and +0.5 ps (B, B1), on the dump stream and register bus out of the partitions |
| SLVT share | at most 32% of cells | partition 3.7%, top 0.0%, whole block 3.5% |
| partition utilization | 52% | 52.4% placed |
| channels between partitions | at most 12 um | 11.8 um between columns, 10.8 um between rows |
| outline | partition 16,210 um^2, top 181,500 um^2 at most | 16,204.8 and 181,455.4 um^2 |
| static IR drop | 3%: 0.6% partition, 2.4% top | partition 0.37%, top 2.20% on VDD at A, B and B1 (2.57% with the partition's own 0.37% added) |
| layers | partitions to M6, top to M7, M8 and M9 power | sign-off's routing and grid checks pass |
| ECO disturbance | at most 3% of a level's instances | B 2.75%, B1 0 cells changed |
| B1 masks | M1 to M4 and V1 to V4 only | frozen check and layer comparison pass |
| throughput | 4 symbols per cycle, under 1 in 1,000 dropped | 4.000 symbols per cycle, 8 ppm dropped |
| cells | 24,000 per instance, 12,000 top (estimates) | 35,154 per instance at synthesis |
| coverage and mutants | sign-off's bars | partition lines 98.6%, branches 96.7%, mutants 96.7% (control 95%); A and B lines 98.6%, branches 96.8%, mutants 93.3% (control 100%); B1 lines 98.6%, branches 97.0%, mutants 93.3% (control 100%); the top's survivors are 4 and 8, proved equivalent |

Figures rest on the SRAM's typical-only timing view with a 10% derate, so
they are estimates. `runs/` has the run table, a record of each run that
decided something, and `runs/signoff.csv`, the recorded sign-off figures
of this run at all four levels.

## Open items

- The clock skew margins across the levels are thin: +0.4 ps at FF on the
  dump stream out of copy 0 and +0.5 ps on the register bus out of copy 4,
  in windows of 8 to 18 ps; each rebuild of the top moved them by about
  4 ps (`runs/top-5-skew.rst`). The windows are narrow because the
  partition's tree spreads its port registers over about 30 ps. Under
  `MARGIN_FLOW=on` the partition moves its late input registers nearer
  the mean, and in trials the windows grew to 16 to 45 ps and the least
  margin to +7.3 ps at FF (`runs/margin-1.rst`, p-4 and p-5); not in the
  release flow (next item).
- Flat hold at FF is +1.7 ps at A, on `result_ready` into the skid
  register, against +8.0 ps in the top's own sign-off: flat timing counts
  the port budgets from the mean clock arrival over both levels.
- Margin given away against release 1.0, which the release asked not to
  do: the partition's hold is +5.4 ps at FF (release 1.0: +9.9 ps), on a
  tap input; stepping A's setup is +42.5 ps (+49.9 ps); stepping B's setup
  is +8.1 ps (+25.5 ps), on tap inputs into stage 1 (`runs/spares-1.rst`);
  the SLVT share is 3.7% in the partition and 3.5% over the block (3.2%
  and 3.0%). The partition's setup (+27.0 ps against +18.0 ps) and A's
  hold (+8.0 ps against +4.5 ps) gained. This item is not closed.
  Trials after the release (`runs/margin-1.rst`, sign-off's slack and
  electrical checks only) won the partition's and A's figures back: a hold
  ECO after routing and SLVT cells back to LVT gave the partition +19.2 ps
  setup, +11.0 ps hold and 1.7% SLVT; the top's repair aimed 40 ps above
  zero gave A +74.5 to +82.6 ps. Moving the partition's late input
  registers nearer its mean clock arrival widened every copy's clock
  window to 16 to 45 ps; with the per-copy delays recentred and a setup
  ECO after routing at the top, trial p-5 met release 1.0's figures at the
  partition (+24.9 ps setup, +11.3 ps hold, 1.7% SLVT) and at A (+72.9 ps,
  +7.4 ps), and passed the clock skew check with +7.3 ps least margin
  (release 1.1: +0.4 ps). Stepping B's setup did not come back: over these
  layouts its result stream ended between -1.7 and +36.3 ps at sign-off
  with no trend in the settings (+22.4 ps on the outputs in p-5, 2.62%
  disturbed); the trial that met B (p-4, +33.4 ps) missed A by 2.9 ps.
  A transition limit of 150 ps at the result outputs in B's ECO then gave
  B +37.0 ps setup, +4.9 ps hold and 2.71% disturbed on p-5's A (trial
  b-1), meeting release 1.0's figures at every level in the trials. A
  release run with these steps on by default (`make signoff` from a clean
  clone of 6a35d0d, run r-1) failed the partition's clock check, which no
  trial had run: one input register that the post-CTS step had moved up
  the tree by the fast corner's reading was clocked 72 ps before the mean
  at SS (limit 44.4 ps). The tops passed every check but `levels`, which
  needs the partition's pass: A +72.9 ps setup and +7.4 ps hold, B +37.0
  ps and +4.9 ps with 2.71% disturbed, B1 +9.7 ps and +4.9 ps; every own
  check passed, flat hold at A +9.0 ps and clock skew across the levels
  with +7.3 ps least margin at FF. Bounding
  the moves at the slow corner broke the clock transition limit at TT (r-2, 62.7 ps against 60), and bounding
  both kept the late registers where the tree put them (r-3: the clock
  check passes, but the partition's setup is +16.9 ps, and on it A failed
  the port buffer check on `apb_rst_n` and B missed setup by 8.3 ps with
  4.39% disturbed). The steps stay behind `make MARGIN_FLOW=on` (off by
  default; from ce3053e it builds r-3), and release 1.1's flow, the
  default, still rebuilds B equal to its committed base digest (checked
  at d34040b). Later trials found the cause of the partition's port
  register spread: its eight SRAM clock buffers all hung on the tree's first
  net by wires of 78 to 128 um, which made the registers below them late.
  Fed through buffers of their own (margin flow only), the tree holds every
  port register within 12 ps of its mean, and with the input hold chains
  trimmed the partition meets release 1.0's figures and its clock check.
  The release run r-20 (`make signoff THREADS=8` from a clean clone of
  bc0f31c, margin flow on by default there) signed the partition off:
  SIGNOFF PASS, setup +22.0 ps, hold +11.4 ps, port skew 12.0 ps, IR
  0.37%. At the tops it failed: three tree buffers ahead of the
  result_ready capture registers, which had given stepping B +28.5 ps
  setup in trial r-19c (A +77.1 ps and +6.4 ps, clock skew across the
  levels +7.3 ps least margin, B 2.70% disturbed), clocked them 80.6 ps
  after the port registers' mean at SS, and sign-off's clock check allows
  44.4 ps; no trial had run that check at the tops. Every own check on
  the design passed at A and B there (SLVT 1.3% in the partition and 1.2%
  over the block, flat A +32.1 ps setup and +7.7 ps hold, clock skew
  across the levels +7.3 ps least margin); the clock skew check's bad case
  named a fault that those wider windows no longer give, and no longer
  does (4fc380e). B1 on that B missed
  setup by 17.9 ps into a spare flop that its leaf clocks 73 ps early
  (`runs/top-b1-1-eco.rst`). Held within the bound (trial r-21, a94c9d4),
  the tops pass the clock check and A gives +67.1 ps and +4.6 ps (clock
  skew across the levels +8.0 ps least margin), but stepping B missed
  setup by 26.5 ps on `result_ready`: A's repair had put gates of the
  result stream's load enable up to 96 um east of the capture registers,
  towards A's pins, and from B's west pin the path ran past the registers
  to them and back. B's ECO now moves those gates to the registers
  (7a17c01, margin flow only): on r-21's A it gave B +38.8 ps setup, +4.4
  ps hold, the clock check passing and 2.61% disturbed, and B1 on it +11.4
  ps (trial r-22); the own flat timing check reads B's result outputs
  thin there, +0.6 ps at SS (release 1.1: +7.6 ps). The margin flow at
  50b0a1e thus meets release 1.0's
  figures in sign-off's clock, slack and electrical checks at every level,
  but it has had no full sign-off, so it stays off by default. What closes
  the item: switch it on, write B's base digest and except list from its
  B, and run `make signoff` from a clean checkout early in a session.
  This item is not closed; the record is `runs/margin-1.rst`.
- `make signoff` runs the three tops' sign-off side by side. In r-20 the
  kernel's out-of-memory killer ended two of them (A's and B1's) about 21
  minutes in: each sign-off process held about 10 GB beside its
  simulations, on this 47 GB machine, with nothing else running. The
  release run at 27a813c passed the same way. Two at a time would be
  safer, at the cost of about one top's run (2 to 3 hours with the DRC).
- Stepping B's ECO is sensitive to A's layout: of the top layouts built
  while the clock delays were set, one gave a B with 9.0% of its cells
  disturbed and -5.4 ps of setup, another 3.43%; the kept one gives
  2.75% (`runs/top-5-skew.rst`).
- The SRAM clocks are 24 to 28 ps early at FF, not the planned 40 ps.
  Hold into every macro closes with buffers (sign-off passes). The way
  they are hung on the tree makes the partition's port registers late
  (previous item); fed through their own buffers in the margin flow, they
  come about 20 ps after the registers' mean instead, in the flow's
  estimate.
- The SRAM's timing view is typical only, with a 10% derate, so every
  slack above is an estimate.
- Mutant survivors stay listed: the reset value of the partition's
  `dump_last` port, which the top masks and the specification leaves
  open, and mutants proved equivalent (the drain counter's state match
  at the partition, and at the top the estimator's ideal level bit 7 and
  the tap warm-up counter's bit 4; `runs/bench-1-mutants.rst`). The
  mutant draw of B1's patched RTL landed no mutant in the new logic;
  seven faults planted by hand there were each caught by the bench.
- The bench takes 40 to 47 s on a loaded machine, at or over the 40 s that
  sign-off names for gate-level simulation and mutants.
- The top holds HB1xp67 cells (588 in r-1's stepping A; 242 in release
  1.1's, not traced then) although the flow bars `*xp*` cells: the stock
  flow's repair stage after placement (`3_6_place_repair_timing`) loads
  the design without the dont-use list, and its repair put HB1xp67 on 831
  input port buffers and rebuffered nets, read from r-1's stage databases
  (none before that stage). Sign-off passes with them; not changed in the
  release flow, since any change to the top's flow rebuilds A and B. The
  margin flow gives that stage and stepping B's ECO the dont-use list (from
  33c25dd and 1603f50): in r-20's build no level held an `xp` cell but
  fill.
- The locked `cells` limits (48,000 partition, 24,000 top) are twice the
  specification's size estimates; the measured counts are given against both.

- The release run's bad cases of flat timing and clock skew failed to plant
  their fault: each named the partition's clock root buffer, which its tree
  no longer has since the spares. Both now delay every load of the copy's
  clock pin (found by query). `make signoff` at 27a813c ended with an
  error in `own-checks` and `own-checks-b` on those two bad cases alone.
  The own checks run again at 2164319 on the release build ended with
  exit 0 in 693 s: every design check passed and every bad case failed as
  planted (`runs/own-checks-release.txt`).

`signoff/pending` is empty: nothing that a sign-off check or an own check
judges is open. `tb/pending` does not exist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, SRAM simulation model, vector generator, queue study |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, scan shift and reset-from-X checks, test cases |
| `constraints/` | SDC by level, stepping and mode |
| `flow/` | floorplan, power grid, scan, placement, clock and hand-off scripts for each level |
| `eco/` | the ECO scripts of steppings B and B1, B's pin-order file, B1's RTL and bench patches and the nets it joins, the digest of B's base layers |
| `tools/` | tool commands and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Verilator, Yosys, KLayout,
ImageMagick (pictures only), Python 3.11 with pytest, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS counts as
signed off.

## Use

    make ci                # the test command (below)
    make monitor-final     # partition: synthesis to routed database, DEF and GDS
    make top-final         # stepping A's top on the partition's views, to GDS with the partitions merged
    make top-b             # stepping B: the ECO on stepping A's routed top, to GDS
    make top-b1            # stepping B1: the metal-only ECO on stepping B's routed top, to GDS
    make top-b1-source     # stepping B1's patched copy of the RTL, bench and model
    make signoff           # every level to GDS, the sign-off command on each, then the project's own checks
    make handoff           # views of each level for integration, into build/handoff
    make pictures          # the routed tops' pictures in doc/images

`make ci` runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, `signoff run --only
lock,design,bench` on stepping B1's patched copy, the partition to
placement with its floorplan and constraint checks, equivalence of the
synthesized and placed netlists, early sign-off of both levels, the scan
shift and reset-from-X checks, and the bad cases of the own checks. Its
steps run in lanes side by side. For release 1.0 a clean clone on this
machine (15 cores, otherwise idle) took 1,279 s with 14 of 14 steps. The
release-1.1 CI has 22 steps: `make ci` in a clean clone of 43fb7c8 on this
machine passed 22 of 22 in 1,278 s (the top's sign-off lane is the
longest), with one 4-thread check running beside it for 5 minutes, and in
a clean clone of 9b663b8 with an empty HOME 22 of 22 in 1,324 s, with no
other run beside it.

`build/` holds every result and is rebuilt from committed files. The hand-off
notes are in `doc/integration.rst`.
