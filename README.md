# Torrens-VOQ

Torrens-VOQ is the virtual-output-queued ingress cell buffer of a
fabric-attached switch ASIC, one per 800 Gb/s pipe. Four ingress ports each
deliver a 32-byte cell with a 32-bit descriptor per cycle at 937.5 MHz. Cells
are spread over 12 single-port banks in four hardened partitions, and a
two-iteration request-grant matching picks conflict-free bank reads for four
departure lanes every cycle. The implementation is ASAP7 with
OpenROAD-flow-scripts.

![Routed partition voq_partition, run 12](runs/voq_partition_route.png)

The picture shows the signal wiring (M2 to M6) of the routed partition, run 12
of `runs/voq_partition_route.rst`: nine SRAMs in one row along the far edge
with their pin channels, the logic band below them, and every pin on the
south edge, which faces the top's spine.

## Status

The partition is signed off: `signoff` ends with `SIGNOFF PASS` on run 12
(28 checks, last run on the GDS rewritten at `302ff67`). Run 12 rebuilt it
from RTL with the flow of `616dc21` in 49 minutes (placed at +31.4 ps,
routed without a violation), and its ECO stage, which swaps Vt on the
routed database, took setup from -0.03 ps to +15.6 ps.

The RTL froze at `18c87c1` (`doc/specification.rst`, section 11), and the
floorplans keep the outlines derived from its netlists: partition die
191.538 x 137.430 um, top die 445.770 x 423.360 um.

The top is not signed off. Run 15 (flow of `82793fe`, route stage of
`556d215`, ECO stage of `302ff67`) is the first top with a GDS, built on the
views of partition run 12. Its detailed route stops after iteration 7 with
59 router violations (26 of them shorts) and no antenna violation. The ECO
stage took setup at SS from -104.6 ps to -66.6 ps and hold from -6.6 ps to
-4.9 ps. Its `signoff` run passes bench, structure, equivalence, RTL
match, coverage, gate-level simulation, grid, placement, macros, corners,
parasitics and power, and fails slack (setup -66.6 ps into head table 0's
read address, hold -5.8 ps at FF from input ports), electrical (1.24 ns
of slew at `scan_out[3]`) and crossings (reset entry limited to `func`,
since corrected). Static drop reaches 3.26% on VDD and 4.45% on VSS
against 2.0%, at the 64x64 table macros alone. Its DRC had run 152 of 387
windows in 1.5 hours when it was stopped, and LVS, routing and clocks did
not report. The scan shift through all 12 chains passes
on the final netlists of both levels, and flat timing of the hierarchy
reads setup -66.6 ps and hold -11.3 ps at SS and -8.5 ps at FF
(`runs/torrens_voq_route.rst`, section 21).

Run 16 is built from run 15's placement with the clock-tree hook of
`2ff0c44`: clock gates of up to 16 flops within 30 um drive their flops
without tree buffers (3,355 clock buffers against 5,320), and output ports
far from their driving cell get a buffer at the pin. A global route of the
new tree without the port buffers (trial 16e) ended without overflow at
setup +0.05 ps and hold +5.0 ps after its repair, where run 15 had -42.3
and +5.0 ps (section 22). Run 16, with the port buffers, global-routed
without overflow at setup +0.20 ps and hold +5.0 ps, and no output port
is over the slew limit. Its detailed route has not started. The open items with their figures
are listed in `signoff/pending`, in the run records and in
`doc/verification.rst`.

The table below gives the specification's targets against what was
measured. The partition's figures come from run 12 (flow of `616dc21`, whose
partition RTL and flow are those of every later commit). The testbench and coverage
figures of the top come from the RTL of `18c87c1` with the testbench of
`6ab602f`, as do its mutant figures.
The top's run 15 figures come from the flow of `82793fe` (route stage of `556d215`, ECO and finish of `302ff67`), trial 16e and run 16 from that of `2ff0c44`, and run 14c's detailed-route and flat-trial figures from the flow of `1f40bdf` (sections
10 and 11 of `runs/torrens_voq_route.rst`). The README's figures come
from the commits named here, and each names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.067 ns at SS | setup +14.3 ps at SS, hold +8.2 ps at FF, in func, bist and shift | `signoff`, run 12 |
| Core clock, top | within 5% of the period (-53 ps) at placement | top run 15 at `82793fe`: -127.2 ps, TNS -4,446.5 ps, 80 endpoints (placed, no tree, before timing repair; run 14: -97.6 ps; run 13 at `6b9c940`: +1.1 ps); after the global route's repair -42.3 ps; partition run 12: +31.4 ps, TNS 0 | `runs/torrens_voq_place.rst`, `runs/voq_partition_route.rst` |
| Setup and hold in all three modes, 5% OCV | closed | partition closed at SS, TT and FF; top run 15 setup -66.6 ps at SS in func and bist (12 endpoints, TNS -341.6 ps), hold -2.5 ps at SS and -5.8 ps at FF (39 endpoints) in every mode | `signoff`, run 12; `signoff`, run 15 (`runs/torrens_voq_route.rst`, section 21) |
| Partition routing | no violation | 0 violations (detailed route and sign-off DRC) | run 12 |
| Top routing | no violation | run 15: global route without overflow after 17 extra iterations; 59 detailed-router violations after iteration 7 (4 h 14 min on 14 threads), no antenna violation; GDS written. Trial 16e: global route without overflow after 16 extra iterations | `runs/torrens_voq_route.rst`, sections 16, 20 to 22 |
| Static IR drop | 3% at 1.25 x peak (0.4% for the partition, 2.0% for the top at peak) | partition 0.25% (1.74 mV); top run 15 3.26% VDD (22.8 mV), 4.45% VSS (31.2 mV), at the table macros | `signoff` ir, runs 12 and 15; `runs/ir/` |
| Power | | partition 40.5 mW at the peak workload | `signoff` power, run 12 |
| SLVT share | at most 35% | partition 20.9% of the routed cells | `tests/metrics/cell_metrics.sh`, run 12 |
| Partition utilization | 54% | 54.2% placed, 55.6% routed | `tests/metrics/cell_metrics.sh`, run 12 |
| Throughput, uniform destinations | at least 0.90 at 12 banks | 0.9641 cells per port per cycle delivered, 0.9686 accepted (testbench on RTL) | `test=workload,seed=1` |
| Per-queue ceiling | one cell every 8 cycles | 0.1250 cells per cycle | `test=hot_queue,seed=4` |
| Cells | about 120,000 | 193,992 at first synthesis (top 115,504, partition 19,622); top 119,820 and partition 19,652 at `8126db7` | `doc/specification.rst`, section 9; runs 14 and 10 |
| SRAMs | 56 at 4 banks | 44 at 3 banks | |
| Testbench | every run passes | 12 of 12 runs pass | `signoff run ... --only bench` |
| Coverage | 90% lines and branches | top 99.8% and 99.6%, partition 100% and 100% | `signoff run ... --only coverage`; run 12 |
| Mutants | 85% of 30, 70% of 20 | top 90% (27 of 30) and 100% (20 of 20) at `18c87c1`; partition 97% (29 of 30) and 90% (18 of 20) | `doc/verification.rst`; run 12 |
| No unknown control output after reset | four-state simulation | passes, 968 cycles checked | `make fourstate` |
| Scan chains | every flop on a chain | partition 2 chains of 1,727 and 1,726 flops (1,827 cycles); top 12 chains (3 core chains of 13,054 to 13,055 flops, 13,155 cycles); the shift passes on the final netlists of both levels | `make scan-shift-final`, runs 12 and 15 |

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
| `make top-cts top-grt top-route top-eco top-finish` | The top's clock tree, global routing (M2 to M6 blocked over the partitions), detailed routing (a snapshot after every iteration, `TOP_ROUTE_FROM=drt_iterN.odb` goes on from one), the ECO stage and its GDS with the partitions' merged in |
| `make partition-abstract top-place` | The routed partition's abstract (one corner a session, with its extracted parasitics), then the top to global placement; `PARTITION_VIEW_STAGE=place` takes the placed partition instead, and `TOP_VIEWS=kept` the views as they stand |
| `make partition-layout-picture`, `make ir-maps` | The routed partition's picture and the IR maps drawn from the `signoff` ir check's voltages |
| `make early` | `signoff run --early` on both levels |
| `make bench` | Lock, design, testbench and mutants of the top |
| `make model`, `make model-figures` | The Murphi models and the reference model's figures |
| `make signoff` | Both levels to GDS, the `signoff` command on each, and the project's checks on the final netlists |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is not committed. The partition's flow runs on 8 threads and the
top's on 12 (`TOP_THREADS`), fixed, so that runs repeat. Run 15's detailed
route was given 14 (`make top-route TOP_THREADS=14`), the most that the
machine's 15 cores allow beside nothing else. The ECO stage after detailed routing
(`make partition-eco`, `make top-eco`) swaps cells on paths short of their margin to a
neighbouring Vt, whose layout is the same, so the routing stays as it is.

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
