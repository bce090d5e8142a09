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

![Placed top: eight partitions in two rows, the top logic in the south strip](doc/images/opm_top_placed.png)

The picture is the placed top of run top-2 (commit 1640d12).

The design is **not signed off**. The partition and the top are placed at
full size; clock tree, routing, the full sign-off run and stepping B are
open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888 ps, WNS >= 0 | partition +21.3 ps, top +47.9 ps, placed with ideal clocks | monitor-2, top-2 (1640d12) |
| hold at SS and FF | >= 0 | top +23.6 ps at placement; the partition's hold is not read yet | top-2 |
| tap input delay | 400 ps | stage 1 slack +312.5 ps (stepping B needs 85 ps of it) | top-2 |
| result stream delays | 355 ps in and out | +76.3 ps in, +77.6 ps out | top-2 |
| APB delays | 4.0 ns | constrained; early sign-off passes | top-2 |
| SLVT share | at most 32% of cells | partition 3.6%, top 0% at synthesis | monitor-2, top-2 |
| partition utilization | 52% | 51.9% | monitor-2 |
| channels between partitions | at most 12 um | 11.8 um between columns, 10.3 um between rows | top-2 |
| static IR drop | 3% (0.6% partition, 2.4% top) | top estimate 2.16% VDD, 1.02% VSS; partition not run | top-2 |
| throughput | 4 symbols per cycle, under 1 in 1,000 dropped | 4.000 symbols per cycle, 8 ppm dropped | bench run workload |
| cells | 24,000 per instance, 12,000 top (estimates) | 35,162 per instance, 11,688 top, at synthesis | monitor-2, top-2 |

Timing figures are from placement with ideal clocks; they rest on the
SRAM's typical-only timing view with a 10% derate, so they are estimates.
The run records in `runs/` give the paths and the causes.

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

    make ci                # the test command: model tests, sign-off of RTL and bench, partition to placement, checks
    make monitor-place     # partition: synthesis, floorplan, placement
    make top-place         # top on the partition's views
    make top-ir            # static IR estimate of the top grid

`build/` holds every result and is rebuilt from committed files.
