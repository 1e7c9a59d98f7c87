# Torrens-VOQ

Torrens-VOQ is the virtual-output-queued ingress cell buffer of a
fabric-attached switch ASIC, one per 800 Gb/s pipe. Four ingress ports each
deliver a 32-byte cell with a 32-bit descriptor per cycle at 937.5 MHz. Cells
are spread over 12 single-port banks in four hardened partitions, and a
two-iteration request-grant matching picks conflict-free bank reads for four
departure lanes every cycle. The implementation is ASAP7 with
OpenROAD-flow-scripts.

![Routed partition voq_partition, run 7](runs/voq_partition_route.png)

The picture shows the signal wiring (M2 to M6) of the routed partition, run 7
of `runs/voq_partition_route.rst`: nine SRAMs in one row along the far edge
with their pin channels, the logic band below them, and every pin on the
south edge, which faces the top's spine.

## Status

The design is not signed off. The partition has been routed to a GDS with
its scan chains stitched (run 7), and `signoff` ends with `SIGNOFF OPEN` on
it: 25 checks pass, and one M4 spacing violation and a hold miss of 0.35 ps
at FF stay open. The top is placed on the routed partition's abstract, and
has a trial clock tree (setup -31.4 ps, hold -79.2 ps on scan paths after
repair) and no routing yet. The open items with their figures are
listed in `signoff/pending`, in the run records and in
`doc/verification.rst`. The top's placement met -53 ps once (run 5, -42.0 ps),
but two later RTL changes moved its worst path, and the present RTL misses by
223 ps on the BIST write data of the tail tables, which placement repair
buffered as a chain of 30 buffers (run 8 of `runs/torrens_voq_place.rst`).

The table below gives the specification's targets against what was measured.
The partition's figures come from run 7 (flow of commit `23e0ee6`, RTL of
`8b44ed8`, whose partition RTL is that of every later commit). The top's
placement and the testbench, coverage and mutant figures come from the RTL
of `d1bb346`. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.067 ns at SS | setup +10.5 ps at SS in func and bist; hold -0.35 ps at FF at 2 of 7,964 endpoints | `signoff`, run 7 |
| Core clock, top | within 5% of the period (-53 ps) at placement | -223.3 ps, TNS -2,728 ps, 32 failing endpoints (placed, no tree); -42.0 ps at `67c78dd` (run 5) | `runs/torrens_voq_place.rst`, run 8 |
| Setup and hold in all three modes, 5% OCV | closed | partition: setup closed, hold as above; top: not run | run 7 |
| Partition routing | no violation | 1 spacing violation on M4 at a link macro pin | run 7 |
| Static IR drop | 3% at 1.25 x peak (0.4% for the partition at peak) | partition 0.29% on VDD, 0.26% on VSS; top not run | `signoff` ir, run 7; `runs/ir` |
| SLVT share | at most 35% | partition 20.5% of the routed cells (24.0% placed) | `tests/metrics/cell_metrics.sh`, run 7 |
| Partition utilization | 54% | 54.1% placed, 55.7% routed | `tests/metrics/cell_metrics.sh`, run 7 |
| Throughput, uniform destinations | at least 0.90 at 12 banks | 0.9641 cells per port per cycle delivered, 0.9686 accepted (testbench on RTL) | `test=workload,seed=1` |
| Per-queue ceiling | one cell every 8 cycles | 0.1250 cells per cycle | `test=hot_queue,seed=4` |
| Cells | about 120,000 | 193,992 at first synthesis (top 115,504, partition 19,622); top 116,257 at `d1bb346` | `doc/specification.rst`, section 9 |
| SRAMs | 56 at 4 banks | 44 at 3 banks | |
| Testbench | every run passes | 12 of 12 runs pass | `signoff run ... --only bench` |
| Coverage | 90% lines and branches | top 99.8% and 99.6%, partition 100% and 100% | `signoff run ... --only coverage`; run 7 |
| Mutants | 85% of 30, 70% of 20 | top 90% (27 of 30) and 95% (19 of 20); partition 97% (29 of 30) and 80% (16 of 20) | `doc/verification.rst` |
| No unknown control output after reset | four-state simulation | passes, 968 cycles checked | `make fourstate` |
| Scan chains | every flop on a chain | partition 2 chains of 1,727 and 1,726 flops, shift passes on the final netlist | `tests/scan/scan_shift.py`, run 7 |

## Using the repository

The tools are those of the machine: Yosys with its slang front end,
OpenROAD and OpenROAD-flow-scripts in `/opt/orfs`, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. The
project's own checks cover only what `signoff` does not measure: the
four-state reset simulation, the scan shift through every chain, flat timing
of the hierarchy, utilization and the SLVT share. Clock skew and insertion
delay at the port registers are judged by the `clocks` check of `signoff`. `rumur`
comes from Debian's packages, and `make model` installs it when it is missing.

| Command | Result |
|---|---|
| `make test` | The checks of every landing (what `.ci/run` calls) |
| `make partition-place` | The partition from RTL to global placement in `build/voq_partition` |
| `make partition-finish` | The partition through the clock tree and routing to its GDS |
| `make fourstate`, `make scan-shift`, `make cell-metrics` | The project's own checks, each with a `-selftest` target that must fail on a bad input |
| `make partition-abstract top-place` | The routed partition's abstract (one corner a session), then the top to global placement; `PARTITION_VIEW_STAGE=place` takes the placed partition instead |
| `make partition-layout-picture`, `make ir-maps` | The routed partition's picture and the IR maps drawn from the `signoff` ir check's voltages |
| `make early` | `signoff run --early` on both levels |
| `make bench` | Lock, design, testbench and mutants of the top |
| `make model`, `make model-figures` | The Murphi models and the reference model's figures |
| `make signoff` | Both levels to GDS, the `signoff` command on each, and the project's checks on the final netlists |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is not committed. The partition's flow runs on 8 threads and the
top's on 8, fixed, so that runs repeat. The flow has no ECO stage on the
routed database yet, so what routing leaves stays on the pending list.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | The RTL: `voq_pkg.sv`, wrappers in `common/`, the partition in `partition/`, the top in `top/` |
| `tb/` | The self-checking testbench and the project's own macro models |
| `model/` | The cycle-level reference model and the Murphi model of the ordering pipeline |
| `constraints/` | SDC by mode for each level |
| `flow/` | Synthesis, scan, floorplan, power grid and placement scripts for each level |
| `signoff/` | The locked limits, the sign-off configuration of each level and the pending list |
| `tests/` | The CI checks and the floorplan and scan target checker |
| `doc/` | The specification, interface, floorplans, budgets, models and design review |
| `runs/` | Run records and layout pictures |
