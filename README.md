# Torrens-VOQ

Torrens-VOQ is the virtual-output-queued ingress cell buffer of a
fabric-attached switch ASIC, one per 800 Gb/s pipe. Four ingress ports each
deliver a 32-byte cell with a 32-bit descriptor per cycle at 937.5 MHz. Cells
are spread over 12 single-port banks in four hardened partitions, and a
two-iteration request-grant matching picks conflict-free bank reads for four
departure lanes every cycle. The implementation is ASAP7 with
OpenROAD-flow-scripts.

![Routed partition voq_partition, run 13](runs/voq_partition_route.png)

The picture shows the signal wiring (M2 to M6) of the routed partition, run 13
of `runs/voq_partition_route.rst`: nine SRAMs in one row along the far edge
with their pin channels, the logic band below them, and every pin on the
south edge, which faces the top's spine.

## Status

The partition is signed off. `make signoff` in a clean checkout of
`e0fb883` rebuilt it from RTL in 53 minutes, and `signoff` ended with
`SIGNOFF PASS` on it (28 checks), with setup +13.4 ps at SS and
hold +6.7 ps at FF (run 14 of `runs/voq_partition_route.rst`).

The RTL froze at `18c87c1` (`doc/specification.rst`, section 11). Since then
it has changed at `cb27880`, to keep the status words fresh across resets
and a stopped `tck`, with two failing cases in the testbench as its reason,
and at `8034967`, `4298bc2` and `6f0a90a`, for setup from the lanes' ready
inputs into the lane port registers, with the timing misses of runs 18 to
20 as their reasons: the port register now loads through hold multiplexers
with sliced selects and has no clock gate, and the skid register loads
whenever it is empty. The floorplans keep the outlines derived from the
frozen netlists: partition die 191.538 x 137.430 um, top die 445.770 x
423.360 um.

The top is not signed off. Run 17 is the last top routed to GDS, on the RTL
of `cb27880`, with the flow of `2a1c242` and the views of partition run 13, routed through its ECO
stage to GDS (`runs/torrens_voq_route.rst`, sections 24 to 28). The detailed
router left 8 shorts, one of them against a partition pin, which is also the
only LVS miss (6 of 7 items). `signoff`, run in parts, reads setup -17.3 ps
at SS and hold -14.1 ps at FF, 197 pins over the slew limit, clock slew over
its limit at 36 pins, and a static drop of 2.24% on VDD and 3.29% on VSS
against 2.0%. Equivalence, the RTL match, the gate-level bench, exceptions,
levels, crossings, grid, placement, macros, parasitics, corners, SDC,
constrained, structure, power (302.3 mW) and DRC (387 of 1,935 windows
drawn) pass. The SLVT share of the final top is 9.0%, the scan shift passes
through every chain of both final netlists, `make top-views` has written
the routed top's LEF, Liberty and SDC, and flat timing reads setup -59.0 ps
at SS on the write bus into the farthest partition.

The present RTL (`6f0a90a`, lane port registers loaded through hold
multiplexers and without clock gates) and flow take the top through its
global route without overflow. Run 22, the top's part of the
clean-checkout `make signoff` of partition run 14, met setup at +10.1 ps
after its global route's timing repair, and its hold repair ended at
-49.2 ps (TNS -988 ps) on the lane 3 port registers, after which its
database read setup -23.3 ps
(`runs/torrens_voq_route.rst`, sections 36 and 37). At FF those registers
are clocked about 160 ps after the skid registers that feed them, and the
same D inputs meet setup from `lane3_ready` by only about 90 ps, so no
hold buffer fits there. Its detailed route left 12 violations, four of
them shorts at the north partitions' pin edge, and the routed database read
setup -88.3 ps at SS and hold -69.3 ps at FF, which the ECO stage's Vt
swaps took to -1.45 ps and -60.8 ps (section 38).

`make signoff` signs off the partition about 70 minutes after it starts
(run 14, `JOBS=8`). The top's part takes longer than a working session on this
machine: 36 minutes from synthesis to the clock tree, 2 hours 10 minutes
of global route and repair, 3 hours of detailed route, then the ECO stage,
the GDS and the top's sign-off run, which took several hours in parts on
run 17. It has not yet run to its end on the present RTL. The target exits
non-zero while the top is not built, or while `signoff` or one of the
project's checks fails on an item that `signoff/pending` does not list.

The open items with their figures are listed in `signoff/pending` and in the
run records.

The table below gives the specification's targets against what was
measured. The partition's figures come from run 14 (`make signoff` in a
clean checkout of `e0fb883`, whose partition RTL and flow are those of
every later commit).
The testbench, coverage and mutant figures of the top come from the RTL and
testbench of `6f0a90a`. The top's run 17 figures come from the flow of
`2a1c242` (route stage of `02f8978`, ECO of `a7f66c2` and `2a1c242`), and
run 15's from the flow of `82793fe` (ECO and finish of `302ff67`) on the
RTL of `18c87c1`. Run 18's figures come from the flow of `f6e4abb` through
its global route, and run 21's from the RTL of `6f0a90a` and the flow of
`8034967` through its clock tree, and run 22's from the RTL of `6f0a90a`
and the flow of `e0fb883`. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.067 ns at SS | setup +13.4 ps at SS, hold +6.7 ps at FF, in func, bist and shift | `signoff`, run 14 |
| Core clock, top | 1.067 ns at SS | run 17 after its ECO: setup -17.3 ps at SS in func and bist (14 endpoints, TNS -125.5 ps), hold -14.1 ps at FF (23 endpoints); run 18 after its global route: setup -42.6 ps, hold -0.7 ps; run 21 after its clock tree: setup +10.7 ps, hold -25.1 ps; run 22 after its global route's repairs: setup +10.1 ps after the timing repair and -23.3 ps on the written database, hold -49.2 ps (TNS -988 ps); run 22 after its ECO stage: setup -1.45 ps (2 endpoints), hold -60.8 ps at FF (129 endpoints) | `signoff`, run 17; flow reports, runs 18, 21 and 22 |
| Partition routing | no violation | 0 violations (detailed route and sign-off DRC) | `signoff`, run 14 |
| Top routing | no violation | run 17: 8 detailed-router shorts after iteration 7, one against a partition pin; sign-off DRC passes on the 387 of 1,935 windows drawn; run 22: 12 violations after iteration 10, 7 of them shorts, four at the north partitions' pin edge | `runs/torrens_voq_route.rst`, sections 25, 27 and 38 |
| Static IR drop | 3% at 1.25 x peak (0.4% for the partition, 2.0% for the top at peak) | partition 0.25% (1.74 mV); top run 15 3.26% VDD (22.8 mV), 4.45% VSS (31.2 mV) at the table macros; run 17 2.24% VDD (15.7 mV), 3.29% VSS (23 mV) at the table macros; run 18's grid estimated at 1.65% VDD and 1.59% VSS with run 17's power | `signoff` ir, runs 14 and 17; PSM on run 18's tree database (`runs/torrens_voq_route.rst`, section 30) |
| Power | | partition 40.5 mW (run 14), and the whole buffer 302.3 mW at the peak workload with the partitions counted at run 13's 40.23 mW (run 17) | `signoff` power, runs 14 and 17 |
| SLVT share | at most 35% | partition 20.8% routed (run 14); top 9.0% of its own cells routed (run 17) | `tests/metrics/cell_metrics.sh`, run 14; `make slvt-share`, run 17 |
| Partition utilization | 54% | 54.2% placed, 55.6% routed | `tests/metrics/cell_metrics.sh`, run 14 |
| Throughput, uniform destinations | at least 0.90 at 12 banks | 0.9641 cells per port per cycle delivered, 0.9686 accepted (testbench on RTL) | `test=workload,seed=1` |
| Per-queue ceiling | one cell every 8 cycles | 0.1250 cells per cycle | `test=hot_queue,seed=4` |
| Cells | about 120,000 | top 121,397 and partition 19,631 synthesized (runs 21 and 14) | run logs |
| SRAMs | 56 at 4 banks | 44 at 3 banks | |
| Testbench | every run passes | 12 of 12 runs pass | `signoff run ... --only bench` |
| Coverage | 90% lines and branches | top 99.8% and 99.6%, partition 100% and 100% | `signoff run ... --only coverage`; run 14 |
| Mutants | 85% of 30, 70% of 20 | top 90% (27 of 30) and 100% (20 of 20); partition 97% (29 of 30) and 90% (18 of 20) | `doc/verification.rst`; run 14 |
| No unknown control output after reset | four-state simulation | passes, 968 cycles checked | `make fourstate` |
| Clock-domain crossings | every crossing listed and structured | partition 6 of 6; top 11 of 11 on run 17's final database | `signoff`, runs 14 and 17 |
| Scan chains | every flop on a chain | partition 2 chains of 1,727 and 1,726 flops; top 12 chains (3 core chains of 13,054 to 13,055 flops); the shift passes on run 17's final netlists and on partition run 14's | `make scan-shift-final`, run 17; `tests/scan/scan_shift.py`, run 14 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | partition: all; top: all, from run 17's final database (LEF 445.77 x 423.36 um, 2,377 pins) | `make top-finish`, `make top-views` |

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
| `make partition-finish` | The partition through the clock tree, routing and the ECO stage to its GDS |
| `make fourstate`, `make scan-shift`, `make cell-metrics` | The project's own checks, each with a `-selftest` target that must fail on a bad input |
| `make slvt-share` | The SLVT share of both levels' final databases |
| `make top-views` | The routed top's LEF, Liberty at the slow and fast corners, and SDC of each mode in `build/torrens_voq/views_final`, beside the GDS, netlist and SPEF in its results (`TOP_VIEW_STAGE=place` takes the placed top) |
| `make top-cts top-grt top-route top-eco top-finish` | The top's clock tree, global routing (M2 to M6 blocked over the partitions), detailed routing (a snapshot after every iteration, `TOP_ROUTE_FROM=drt_iterN.odb` goes on from one), the ECO stage and its GDS with the partitions' merged in |
| `make partition-abstract top-place` | The routed partition's abstract (one corner a session, with its extracted parasitics), then the top to global placement; `PARTITION_VIEW_STAGE=place` takes the placed partition instead, and `TOP_VIEWS=kept` the views as they stand |
| `make partition-layout-picture`, `make ir-maps` | The routed partition's picture and the IR maps drawn from the `signoff` ir check's voltages |
| `make early` | `signoff run --early` on both levels |
| `make bench` | Lock, design, testbench and mutants of the top |
| `make model`, `make model-figures` | The Murphi models and the reference model's figures |
| `make signoff` | Both levels to GDS, the `signoff` command on each, and the project's checks (`tests/project_checks.sh`): the four-state simulation, the scan shift and flat timing on the final netlists, the IR maps, the SLVT share and the top's hand-off views. The partition is signed off as soon as it is built (`make signoff-partition`). The top is built once, then signed off (`make signoff-top`) and checked. A project check that fails is open when its key stands in `signoff/pending`, as `signoff` treats its own checks, and the target exits 0 only when nothing else fails |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is not committed. The partition's flow runs on 8 threads and the
top's on 12 (`TOP_THREADS`), fixed, so that runs repeat. Run 15's detailed
route was given 14 (`make top-route TOP_THREADS=14`), the most that the
machine's 15 cores allow beside nothing else. The ECO stage after detailed routing
(`make partition-eco`, `make top-eco`) swaps cells on paths short of their margin to a
neighbouring Vt, whose layout is the same, so the routing stays as it is. At
the top it also gives the capturing cells of short setup paths a faster Vt
and puts each port's name back on the port's net.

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
