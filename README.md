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
result bus to the west end of the south edge.

![Routed top of stepping A: eight partitions in two rows, the top logic and its wiring in the south strip and the channels](doc/images/opm_top_routed.png)

Stepping A's routed top from the release run (the partitions are drawn as
their abstracts). Stepping B's is `doc/images/opm_top_b_routed.png`, with
the result bus at the west end, and the routed partition is
`doc/images/opm_monitor_routed.png`.

## Release 1.0

Release 1.0 is the commit that carries this README. One `make signoff` from a clean checkout
of commit 160ed62, with an empty `build/`, built every level to GDS, ran
stepping B's ECO, and gave:

| Level | Verdict of `signoff run` | Report excerpt |
|---|---|---|
| `opm_monitor` | SIGNOFF PASS, 28 checks | `runs/signoff-opm_monitor.txt` |
| `opm_top`, stepping A | SIGNOFF PASS, 29 checks | `runs/signoff-opm_top.txt` |
| `opm_top_b`, stepping B | SIGNOFF PASS, 30 checks, frozen table included | `runs/signoff-opm_top_b.txt` |

Every own check passed in the same run (`runs/own-checks-release.txt`):
the partition's and the top's floorplan and pin order (stepping A and B),
the count of instances that the ECO disturbed, flat timing across the
levels in both modes for both steppings, clock skew across the levels,
scan shift through every chain, four-state reset, the SLVT share, the
top's own IR estimate, and the equivalence of the placed partition and of
both steppings' final tops with the RTL. Each failed on its bad case. The
run took 176 minutes on 15 cores.

**Both steppings of the block are signed off.**

Commits after 160ed62 change only documents, run records and pictures,
except 4d7c4ba, which adds a phase to the bench's `overflow` run to catch
a mutant (bit 9 of bank 4's write data). Bench, coverage, gate-level
simulation and mutants were run again on that commit at both levels and
pass (`runs/bench-1-mutants.rst`). RTL freeze: commit 0629c22; the RTL is
unchanged since.

## Targets and results

Figures from the release run unless the last column says otherwise.
Timing is sign-off's, with extracted parasitics, at SS for setup and FF
for hold.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888 ps, slack >= 0 | partition +18.0 ps, top A +48.6 ps, top B +25.5 ps; flat across levels A +19.3 ps, B +10.0 ps | release-1 |
| hold at FF (and SS) | slack >= 0 | partition +9.9 ps, top A +3.5 ps, top B +2.5 ps; flat A +3.5 ps, B +2.4 ps | release-1 |
| shift mode | 10 ns | flat setup +550.3 ps at SS, hold as in func | release-1 |
| uncertainty | 27 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes | release-1 |
| tap input delay | A 400 ps, B 485 ps | stage 1 setup (router) A +126.2 ps against 400 (planned at least 85), B +40.0 ps against 485 | release-1, top-b-1-eco.rst |
| result stream delays | A 355 ps, B 445 ps in and out | sign-off slack passes at both; B's worst path is result_ready (+25.5 ps) | release-1 |
| APB delays | 4.0 ns | in the SDC; slack passes | release-1 |
| clock skew across levels | launch flop's clock-to-output less 8 ps (Specification, Clocks and budgets) | least margin +1.8 ps at FF, +29.4 ps at SS | release-1 |
| SLVT share | at most 32% of cells | partition 3.2%, top 0.0%, whole block 3.0% | release-1 |
| partition utilization | 52% | 52.0% placed, 53.8% routed | release-1 |
| channels between partitions | at most 12 um | 11.8 um between columns, 10.8 um between rows | release-1 |
| outline | partition 16,210 um^2, top 181,500 um^2 at most | 16,204.8 and 181,455.4 um^2 | release-1 |
| static IR drop | 3%: 0.6% partition, 2.4% top | partition 0.44%, top 2.21% (2.65% in all) | release-1 |
| layers | partitions to M6, top to M7, M8 and M9 power | sign-off's routing and grid checks pass | release-1 |
| ECO disturbance | at most 3% of a level's instances | top 589 of 21,359 (2.76%), partition 0 | release-1 |
| ECO equivalence | each ECO database equal to the RTL | stepping B's final netlist proved equal (sign-off equiv and rtl, top-b-equivalence) | release-1 |
| throughput | 4 symbols per cycle, under 1 in 1,000 dropped | 4.000 symbols per cycle, 8 ppm dropped | bench run workload |
| cells | 24,000 per instance, 12,000 top (estimates) | 35,154 per instance, 11,680 top, at synthesis | release-1 |
| coverage and mutants | sign-off's bars | partition lines 98.6%, branches 96.7%, mutants 96.7% (control 95%); top lines 98.6%, branches 96.8%, mutants 93.3% (control 100%) | tb runs on 4d7c4ba |

Figures rest on the SRAM's typical-only timing view with a 10% derate, so
they are estimates. `runs/` has the run table, a record of each run that
decided something, and `runs/signoff.csv`, the recorded sign-off figures.

## Open items

- The SRAM clocks are 24 to 28 ps early at FF, not the planned 40 ps.
  Hold into every macro closes with buffers (sign-off passes).
- The SRAM's timing view is typical only, with a 10% derate, so every
  slack above is an estimate.
- Three mutant survivors stay listed: the reset value of the partition's
  `dump_last` port, which the top masks and the specification leaves
  open, and two mutants proved equivalent (the drain counter's state match
  at the partition, and at the top the estimator's ideal level bit 7 and
  the tap warm-up counter's bit 4; `runs/bench-1-mutants.rst`).
- Hold margins are thin: +2.5 ps in stepping B and +3.5 ps in A at FF,
  and +1.8 ps of clock skew margin on the register bus out of
  `u_monitor_4`.
- The bench takes 40 to 47 s on a loaded machine, at or over the 40 s that
  sign-off names for gate-level simulation and mutants.
- The locked `cells` limits (48,000 partition, 24,000 top) are twice the
  specification's size estimates; the measured counts are given against both.

`signoff/pending` is empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, SRAM simulation model, vector generator, queue study |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, scan shift and reset-from-X checks, test cases |
| `constraints/` | SDC by level, stepping and mode |
| `flow/` | floorplan, power grid, scan, placement, clock and hand-off scripts for each level |
| `eco/` | stepping B's ECO script and pin-order file |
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
    make signoff           # every level to GDS, the sign-off command on each, then the project's own checks
    make handoff           # views of each level for integration, into build/handoff
    make pictures          # the routed tops' pictures in doc/images

`make ci` runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition to
placement with its floorplan and constraint checks, equivalence of the
synthesized and placed netlists, early sign-off of both levels, and the
scan shift and reset-from-X checks with their bad cases. Its steps run in
lanes side by side; in a clean clone on this machine (15 cores, otherwise idle)
it took 1,279 s with 14 of 14 steps passing, against the aim
of 20 minutes. The top's sign-off lane, with its mutant runs, is the
longest.

`build/` holds every result and is rebuilt from committed files. The hand-off
notes are in `doc/integration.rst`.
