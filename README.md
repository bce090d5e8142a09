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

Stepping A's routed top of releases 1.1 and 1.2 (the partitions are drawn
as their abstracts). Stepping B's is `doc/images/opm_top_b_routed.png`,
with the result bus at the west end, and stepping B1's is
`doc/images/opm_top_b1_routed.png`, both drawn from release 1.2's layouts
at 7aae556, which release run release-1.2-2 at bdf977d rebuilt byte for
byte; the routed partition's is `doc/images/opm_monitor_routed.png`.
The partition's and A's pictures are from release run r-23 at 33dafd3;
release 1.2's build drew them again pixel for pixel.

## Release 1.2

Release 1.1 added spare cells to both levels and stepping B1. Release 1.2
replaces steppings B and B1 of release 1.1. Its B keeps
stepping A's clock tree with every sink, as the requirements for stepping
B ask ("no clock buffer, gate or sink is added, moved or resized"):
release 1.1's B resized 68 registers and moved 30 of them, which its
except list kept from sign-off's `clock_tree` item (run record
`runs/top-b-2-frozen.rst`). B's ECO now bars every register master from
repair, checks the 5,020 cells on clock nets and registers before it
writes its database, and closes the moved result outputs with buffers and
the sizes and places of combinational cells, under a 280 ps transition
limit for its repair. The ECO count fails on any clock-tree cell or
register changed, and the except list's generator refuses a list that
would hold one. The partition and stepping A are release 1.1's (same flow
and inputs, same sign-off figures and pictures). Release 1.1's B and B1
are not delivered: they break the frozen clock tree. Release 1.1 stays
reachable at 33dafd3, release 1.0 at 160ed62.

**Release 1.2 is signed off at commit bdf977d.** One `make signoff
THREADS=8` ran in a fresh clone of bdf977d with an empty `build/` (release
run release-1.2-2, 08:46 to 11:41, 2 h 55 min, exit 0): it built every
level in the run, the partition and A from synthesis, both ECOs included,
and stepping B matched the committed digest of its base layers before B1
was built on it. It ran the sign-off command on each level, the three tops
side by side (B1's half an hour after the others), and then the project's
own checks. Every own check passed on the design, and every bad case failed
as planted. The four final DEFs are byte for byte those of the first run
of release 1.2 at 7aae556, and the GDS files equal theirs once the date
fields of the library and cell headers are blanked; the sign-off figures
are the same. That first run (release-1.2) is not the release's sign-off:
it ran in a clone moved forward from 34c86c7 and found every stage up to
date, so it built nothing. Commits after 7aae556 change comments (the
margin flow's default), the stock flow's own `MARGIN_FLOW` fallback, which
make's exported value overrides in every build, and the stamps, which now
keep the inputs and command of their last change; commits after bdf977d
change records only.

| Level | Verdict of `signoff run` | Report excerpt |
|---|---|---|
| `opm_monitor` | SIGNOFF PASS, 27 checks | `runs/signoff-opm_monitor.txt` |
| `opm_top`, stepping A | SIGNOFF PASS, 28 checks | `runs/signoff-opm_top.txt` |
| `opm_top_b`, stepping B | SIGNOFF PASS, 29 checks | `runs/signoff-opm_top_b.txt` |
| `opm_top_b1`, stepping B1 | SIGNOFF PASS, 29 checks | `runs/signoff-opm_top_b1.txt` |

The checks that read N/A say why in the excerpts: no antenna rules in the
kit, no `[[rebuilt]]` view or `[[fault]]` listed, nothing frozen at the
partition and at A, the partition's `levels` has no hardened block below
it, and `lock`, which compares the project's copy of the locked limits
with the customer's, had no customer's copy beside the clean clone.
`signoff lock` in the project's working checkout passed (no locked file
missing or changed); it is the only check here made apart from that run.
B's frozen check passes 5 of 5 items with 317 cells excepted from its
placement item (the 175 that the ECO removed and the 142 that it moved),
none of them a register or a cell of the clock tree. The own checks'
summary lines are in `runs/own-checks-release.txt`.

| Figure (sign-off unless named) | Release 1.0 (160ed62) | Release 1.1 (33dafd3) | Release 1.2 (bdf977d) |
|---|---|---|---|
| partition setup at SS, hold at FF | +18.0, +9.9 ps | +22.0, +11.4 ps | +22.0, +11.4 ps |
| stepping A setup, hold | +48.6, +3.5 ps | +67.1, +4.6 ps | +67.1, +4.6 ps |
| stepping B setup, hold | +25.5, +2.5 ps | +38.8, +4.4 ps | +32.6, +4.3 ps |
| stepping B1 setup, hold | — | +11.4, +4.4 ps | +13.7, +4.3 ps |
| flat A setup, hold (own check) | +19.3, +3.5 ps | +32.1, +5.3 ps | +32.1, +5.3 ps |
| flat B setup, hold (own check) | +10.0, +2.4 ps | +0.6, +5.3 ps | +13.2, +5.3 ps |
| flat B1 setup, hold (own check) | — | +2.4, +5.3 ps | +4.4, +5.3 ps |
| clock skew across levels, least margin at FF (own check) | +1.8 ps | +8.0 ps | +8.0 ps (A, B and B1) |
| SLVT share, partition and whole block (own check) | 3.2%, 3.0% | 1.3%, 1.2% | 1.3%, 1.2% |
| static IR drop, partition and top | 0.44%, 2.21% | 0.37%, 2.21% | 0.37%, 2.21% |
| stepping B's disturbed instances | 2.76% | 2.61% | 2.57% |
| registers that B's ECO resized, moved | not counted, 26 moved | 68 resized, 30 moved | 0, 0 |

Release 1.0's column is its release run's figures (release-1), release
1.1's its release run r-23's (`runs/margin-1.rst`). B's sign-off setup is
6.2 ps under release 1.1's and 7.1 ps over release 1.0's. Release 1.1's
flow of 33dafd3 (`MARGIN_FLOW=on`, the default; `runs/margin-1.rst`)
builds the partition and A: at the partition, its SRAM clock buffers fed
through buffers of their own, so that the tree holds every port register
within 12 ps of the mean; a hold ECO after routing, which also trims the
data inputs' hold chains; SLVT cells taken back to LVT where slack
allows. At the top, repair aimed 40 ps above zero and a setup ECO after
routing, each partition's clock delay recentred on the wider windows, and
tree buffers ahead of `result_ready`'s capture registers only while these
stay within 30 ps of the port registers' mean. In stepping B's ECO: a
transition limit at the result outputs and over the design, resized cells
given back their sizes and places where timing allows, the cells that A's
flow bars and every register master barred, a setup margin on extracted
wires, and `result_ready`'s far gates moved to its capture registers.
`make MARGIN_FLOW=off` builds release 1.1's first flow (27a813c) for the
partition and A; its B now bars the registers too, so it is not 27a813c's
B.

### Spare cells

Every level carries spare clusters in its base layers (Specification,
Spare cells): 40 in the partition on an 8 by 5 grid, 32 at the top, 14 of
them placed among the control registers and 19 within 30 um of them.
Stepping B1 took 49 of the top's spares into use: 6 SDFHx1, 6 AOI22x1,
9 NAND2x1, 7 NOR2x1, 7 INVx2 and 14 BUFx2, in clusters 00, 01, 02, 04, 05,
06, 08, 09, 10, 12 and 16, and changed 84 nets. The mapping is in
`runs/top-b1-1-eco.rst`: the 14 clusters among the control registers hold
this patch twice over in every kind, the buffers exactly so. The spare
check passes at every level, and at B1 with the used spares listed.

### Masks that stepping B1 changed

M1, V1, M2, V2, M3, V3 and M4. V4 and M5 to M9 and V5 to V9 are B's,
shape for shape (layer comparison in the B1 build, and sign-off's frozen
check on M5 to M9 and V5 to V9). No cell was added, removed, resized or
moved, fill included.

### Disturbed instances per level

| ECO | Top | Partition |
|---|---|---|
| stepping B on A | 568 of 22,067 (2.57%), limit 3%: 159 added, 175 removed, 192 resized, 142 moved; of the 5,020 cells on clock nets and registers (the tree, its sinks and every register) none added, removed, resized or moved | 0 |
| stepping B1 on B | 0 cells changed; 54 instances rewired: the 49 spares and 5 other cells | 0 |

## Targets and results

Figures from release 1.2's release run release-1.2-2 at bdf977d (sign-off
and own checks).
Timing is sign-off's, with extracted parasitics, at SS for setup and FF
for hold; "flat" is the own check that times both levels flat.

| Target | Specification | Measured |
|---|---|---|
| core clock, setup at SS | 888 ps, slack >= 0 | partition +22.0 ps, A +67.1 ps, B +32.6 ps, B1 +13.7 ps; flat A +32.1 ps, B +13.2 ps, B1 +4.4 ps |
| hold at FF (and SS) | slack >= 0 | partition +11.4 ps, A +4.6 ps, B +4.3 ps, B1 +4.3 ps; flat A, B and B1 +5.3 ps |
| shift mode | 10 ns | setup +567.0 ps at SS at the tops, +2,756.0 ps in the partition; hold as in func |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes |
| tap input delay | A 400 ps, B and B1 485 ps | the top's flow builds the tap paths for 485 ps; sign-off slack passes at all three |
| result stream delays | A 355 ps, B and B1 445 ps in and out | sign-off slack passes at all three; B's worst path is `result_ready` |
| APB delays | 4.0 ns | in the SDC; slack passes |
| clock skew across levels | launch flop's clock-to-output less 8 ps (Specification, Clocks and budgets) | passes at SS and FF for A, B and B1; least margin at FF +8.0 ps (dump stream out of the partitions), at SS +27.7 ps (tap into the partitions) |
| port register skew in the partition | sign-off's clock check | 12.0 ps at SS |
| SLVT share | at most 32% of cells | partition 1.3%, top 0.0%, whole block 1.2% |
| partition utilization | 52% | 52.4% placed |
| channels between partitions | at most 12 um | 11.8 um between columns, 10.8 um between rows |
| outline | partition 16,210 um^2, top 181,500 um^2 at most | 16,204.8 and 181,455.4 um^2 |
| static IR drop | 3%: 0.6% partition, 2.4% top | partition 0.37%, top 2.21% on VDD at A and B and B1 (2.58% with the partition's own added) |
| layers | partitions to M6, top to M7, M8 and M9 power | sign-off's routing and grid checks pass |
| ECO disturbance | at most 3% of a level's instances | B 2.57%, B1 0 cells changed |
| B's clock tree | frozen: no clock buffer, gate or sink added, moved or resized | 5,020 cells on clock nets and registers unchanged (ECO count); sign-off's frozen check with no register or tree cell excepted |
| B1 masks | M1 to M4 and V1 to V4 only | frozen check and layer comparison pass |
| throughput | 4 symbols per cycle, under 1 in 1,000 dropped | 4.000 symbols per cycle, 8 ppm dropped |
| cells | 24,000 per instance, 12,000 top (estimates) | 35,154 per instance and 11,716 top at synthesis |
| coverage and mutants | sign-off's bars | partition lines 98.6%, branches 96.7%, mutants 96.7% (control 95%); A and B lines 98.6%, branches 96.8%, mutants 93.3% (control 100%); B1 lines 98.6%, branches 97.0%, mutants 93.3% (control 100%); the top's survivors are 4 and 8, proved equivalent |

Figures rest on the SRAM's typical-only timing view with a 10% derate, so
they are estimates. `runs/` has the run table, a record of each run that
decided something, and `runs/signoff.csv`, the recorded sign-off figures
of release 1.2's release run release-1.2-2 at all four levels.

## Open items

- With its registers frozen, B's sign-off setup (+32.6 ps, `result_ready`
  into `u_result_stream.output_last`) is 6.2 ps under release 1.1's B,
  whose repair gave result registers stronger drives; it is over release
  1.0's (+25.5 ps). The 280 ps transition limit of B's repair is set from
  three pins that the repair's estimates on global routes read under
  sign-off's 320 ps and sign-off read at 327 to 345 ps (trial f-1); the
  margin it leaves (worst 259.3 ps) rests on that one trial.
- In the clone of release 1.2's first run, the first `make top-b` after
  the clone moved forward rebuilt the partition from synthesis, and A
  after it, although no input of either had changed. The stages that ran
  again were exactly those whose commands carry the thread count; the
  partition's views, whose command does not, kept their stamp, which
  points to a make at another thread count in that clone, but no log of
  one is left. The same sequence in a scratch clone (build at 34c86c7,
  B, fast-forward to 961ace6, `make top-b`) ran B alone again. Stamps now
  keep the inputs and command of their last change beside them, so that a
  diff names the cause of a rerun; the release run release-1.2-2 built
  from an empty `build/`, and a second make of every level in its clone
  afterwards ran no stage.
- B1's flat minimum (+4.4 ps) ends at `spare_08_flop_1`, the spare flop
  whose early leaf clock cost B1 17.9 ps in run r-20: the patch's spares
  are chosen by distance alone, not by their clock arrival.
- Clock skew across the levels passes with +8.0 ps least margin at FF
  (release 1.1 at 27a813c: +0.4 ps). The per-copy clock delays in
  `flow/opm_top/route.mk` hold only for the top layout they were measured
  on (`runs/margin-1.rst`, r-15): a change that moves the top's tree needs
  them measured again.
- `make signoff` starts B1's top sign-off half an hour after A's and B's
  (`SIGNOFF_STAGGER`): in run r-20, three started together ran this
  47 GB machine out of memory. In release 1.2's run, the least free
  memory logged was 13.3 GB, when B1's started beside A's and B's
  (r-23: 14.4 GB).
- Stepping B's ECO is sensitive to A's layout: of the top layouts built
  while the clock delays were set, one gave a B with 9.0% of its cells
  disturbed and -5.4 ps of setup, another 3.43% (`runs/top-5-skew.rst`);
  the margin flow's trials gave B between -26.6 and +38.8 ps
  (`runs/margin-1.rst`).
- The SRAM clocks are 24 to 28 ps early at FF in release 1.1's first
  flow; the margin flow feeds them through buffers of their own, after the
  port registers' mean by the flow's estimate. Hold into every macro
  closes with buffers (sign-off passes).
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
  sign-off names for gate-level simulation and mutants (r-23: 30.3 s at
  the partition, 40.1 s at A).
- HB1xp67 cells at the top, which the flow bars, came from the stock
  repair stage after placement, which loads the design without the
  dont-use list (release 1.1 at 27a813c: 242 in A). The margin flow gives
  that stage and B's ECO the list: in r-23's build no level holds an `xp`
  cell but fill. Closed with this release.
- The locked `cells` limits (48,000 partition, 24,000 top) are twice the
  specification's size estimates; the measured counts are given against both.
- Sign-off's `rtl` check at the partition passes with a note that 23 of
  28,204 compare points rest on 20,000 random cycles, not a proof.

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
other run beside it. At 33dafd3, the release commit, a clean clone with an
empty HOME passed 22 of 22 in 1,386 s, beside the first 23 minutes of the
release run's 8-thread build, and at db891be 22 of 22 in 1,328 s.
Release 1.2's CI has 24 steps, the ECO count's and the except list's bad
cases added: a clean clone of 68a592e with an empty HOME passed 24 of 24
in 1,286 s, beside trial runs of stepping B, one of bd4eda6 24 of 24
in 1,235 s, and one of bdf977d, the release commit, 24 of 24 in 1,424 s,
beside the release run's build.

`build/` holds every result and is rebuilt from committed files. The hand-off
notes are in `doc/integration.rst`.
