# Torrens-VOQ

Torrens-VOQ is the virtual-output-queued ingress cell buffer of a
fabric-attached switch ASIC, one per 800 Gb/s pipe. Four ingress ports each
deliver a 32-byte cell with a 32-bit descriptor per cycle at 937.5 MHz. Cells
are spread over 12 single-port banks in four hardened partitions, and a
two-iteration request-grant matching picks conflict-free bank reads for four
departure lanes every cycle. The implementation is ASAP7 with
OpenROAD-flow-scripts.

![Placed partition voq_partition, run 4](runs/voq_partition_place.png)

The picture shows the placed partition (run 4 of
`runs/voq_partition_place.rst`): nine SRAMs in one row along the far edge,
the logic band below them, and every pin on the south edge, which faces the
top's spine.

## Status

The design is not signed off. Both levels are synthesized and placed legally.
The partition meets the specification's clock at placement. The top misses
it by 730 ps, on the core reset tree and on `lane_ready` into the lane
output registers, and both call for RTL changes (a replicated reset and a
registered `lane_ready`). The clock trees, routing, GDS and the sign-off runs
in every mode are the next work. The open items with their figures are
listed in `signoff/pending`.

The table below gives the specification's targets against what was measured.
The RTL of every figure is that of commit `b415446`, the partition's flow
that of `c44d210` and the top's flow that of `8835673`. Each figure names the
run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.067 ns | partition placed at SS, worst setup slack +53.4 ps (ideal clock) | `runs/voq_partition_place.rst`, run 4 |
| Top placement | within 5% of the period (-53 ps) | legal placement, worst setup slack -730.1 ps at SS, TNS -862,673 ps | `runs/torrens_voq_place.rst`, run 3 |
| Setup and hold in all three modes, 5% OCV | closed | not run (no clock tree or routing yet) | |
| Uncertainty 32 ps setup, 8 ps hold; port budgets | in the constraints | `signoff --early`: sdc, constrained, exceptions pass at both levels | `build/signoff/*.early` |
| SLVT share | at most 35% | 24.0% of the placed partition's cells | run 4 |
| Partition utilization | 54% | 54% placed | run 4 |
| Throughput, uniform destinations | at least 0.95 cells per port per cycle | 0.9670 (testbench on RTL), 0.9711 (model) | `test=workload,seed=1`; `make model-figures` |
| Per-queue ceiling | one cell every 8 cycles | 0.1250 cells per cycle | `test=hot_queue,seed=4` |
| Cells | about 120,000 | 193,992 at first synthesis (top 115,504, partition 19,622) | `doc/specification.rst`, section 9 |
| SRAMs | 56 at 4 banks | 44 at 3 banks | |
| Static IR drop | 3% at 1.25 x peak | not run | |
| Testbench | every run passes | 12 of 12 runs pass | `signoff run ... --only bench` |
| Coverage | 90% lines and branches | passes | `signoff run ... --only coverage` |
| Mutants | 85% of 30, 70% of 20 | 83.3% and 95% | `signoff run ... --only mutants` |

## Using the repository

The tools are those of the machine: Yosys with its slang front end,
OpenROAD and OpenROAD-flow-scripts in `/opt/orfs`, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. `rumur`
comes from Debian's packages, and `make model` installs it when it is missing.

| Command | Result |
|---|---|
| `make test` | The checks of every landing (what `.ci/run` calls) |
| `make partition-place` | The partition from RTL to global placement in `build/voq_partition` |
| `make partition-abstract top-place` | The partition's abstract, then the top to global placement |
| `make early` | `signoff run --early` on both levels |
| `make bench` | Lock, design, testbench and mutants of the top |
| `make model`, `make model-figures` | The Murphi models and the reference model's figures |
| `make signoff` | Both levels and the `signoff` command on each |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is not committed.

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
