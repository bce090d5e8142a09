# SULAWESI-OPM constellation margin monitor

The block measures the constellation margin of a 1.6T coherent DSP on
ASAP7 at 1.125 GHz. Eight hardened copies of the partition `opm_monitor`
each take 4 decided 16-QAM symbols per cycle from a valid-only tap, bin
their errors into 16 x 16 histograms for each of the 16 points (8 SRAMs
per copy), track each point's centroid and covariance by LMS, and estimate
per-point and aggregate SNR and the centroid displacement. The shared top
`opm_top` distributes the tap, runs the window timebase, decodes APB
registers, raises alarms and streams results and histograms on a 64-bit
valid/ready port.

![Routed top: eight partitions in two rows, the top logic in the south strip](doc/images/opm_top_routed.png)

The picture is the routed top of run top-3 (commit cb5335a); the routed
partition is in `doc/images/opm_monitor_routed.png`.

The partition `opm_monitor` is signed off: `signoff run
signoff/opm_monitor.toml` gave SIGNOFF PASS on its routed layout (run
monitor-3, commit 5e56780). The top `opm_top` is routed (run top-3) and its
full sign-off passes every check but one LVS item, the n-well taps, which
stands open in `signoff/pending` as a fault of the command (see below).
Stepping B, the ECO, is not started. The block as a whole is therefore
**not signed off**.

RTL freeze: commit 0629c22. Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888 ps, slack >= 0 | partition +18.0 ps, top +49.9 ps (sign-off); flat across levels +19.3 ps | monitor-3, top-3 |
| hold at SS and FF | slack >= 0 | partition +9.9 ps, top +4.5 ps at FF (sign-off); flat across levels +3.0 ps at FF | monitor-3, top-3 |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels; sign-off's sdc check passes | monitor-3 |
| tap input delay | 400 ps | tap stage 1 setup slack +306.6 ps placed; stepping B needs 85 ps | top-3 |
| result stream delays | 355 ps in and out | +99.8 ps in, +157.1 ps out | top-3 |
| APB delays | 4.0 ns | constrained; early sign-off passes | top-3 |
| SLVT share | at most 32% of cells | partition 3.2%, top 0.0%, whole block 3.0% (`make check-vt-share`) | monitor-3, top-3 |
| partition utilization | 52% | 52.0% placed, 53.8% routed | monitor-3 |
| channels between partitions | at most 12 um | 11.8 um between columns, 10.3 um between rows | top-3 |
| static IR drop | 3%: 0.6% partition, 2.4% top | partition 0.44%, top 0.49% (sign-off) | monitor-3, top-3 |
| layers | partitions to M6, top to M7, M8 and M9 power | as set in the flow; sign-off routing check passes at the partition | monitor-3 |
| throughput | 4 symbols per cycle, under 1 in 1,000 dropped | 4.000 symbols per cycle, 8 ppm dropped | bench run workload |
| cells | 24,000 per instance, 12,000 top (estimates) | 35,154 per instance, 11,688 top, at synthesis | monitor-3, top-2 |

Figures rest on the SRAM's typical-only timing view with a 10% derate, so
they are estimates. The run records in `runs/` give the paths and causes,
and `runs/signoff.csv` the recorded sign-off figures.

Open items, each also in `signoff/pending` where sign-off fails on it:

- the top's n-well tap item of LVS (`signoff/pending`);
- the SRAM clocks are 24 to 28 ps early at FF, not the planned 40 ps (hold
  closes with buffers);
- stepping B (ECO) is not started;
- clock skew and insertion across levels have no check of their own yet;
  the top's clocks check and the flat timing cover part of it;
- the SRAM's timing view is typical only, so every slack above is an
  estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, SRAM simulation model, vector generator, queue study |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, scan shift and reset-from-X checks, test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts for each level |
| `tools/` | tool commands and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`) and its ASAP7 platform, Verilator, Yosys, Python 3.11 with
pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS counts as signed off.

## Use

    make ci                # the test command: model tests, sign-off of RTL, bench and mutants, partition to placement, checks
    make monitor-final     # partition: synthesis to routed database, DEF and GDS
    make top-final         # top on the partition's views, to GDS with the partition merged
    make signoff           # every level to GDS, the sign-off command on each, then the project's own checks

`build/` holds every result and is rebuilt from committed files.
