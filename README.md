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
(27 checks). Run 12 rebuilt it from RTL on a new machine with the flow of
`616dc21` in 49 minutes (placed at +31.4 ps, routed without a violation),
and its ECO stage, which swaps Vt on the routed database, took setup from
-0.03 ps to +15.6 ps. Runs 10 and 11 had passed the same way on the machine
before.

The RTL froze at `18c87c1` (`doc/specification.rst`, section 11), and the
floorplans keep the outlines derived from its netlists: partition die
191.538 x 137.430 um, top die 445.770 x 423.360 um.

The top is not signed off, and it has no GDS or sign-off run yet. Its
build folder was lost with the old machine, so run 15 rebuilt it from
synthesis on the views of partition run 12, which carry the
partition's extracted parasitics (`6796576` corrected views that had been
written without them), and with a 320 ps slew limit on the output ports
(`82793fe`). Synthesis gave run 14's netlist again (119,820 cells). The
placement read -127.2 ps before any repair, on the queue state's tally
paths, the repair after the tree left setup at -1.0 ps and hold at -45.3
ps (`runs/torrens_voq_place.rst`, section 17), and the global route ended
without overflow after 17 extra iterations. Its repair left hold at +5.0
ps and setup at -42.3 ps. A slow-corner session with global-route
parasitics reads -48.8 ps, into a clock gate's enable and head table 0's
read address. The tail tables are clocked 95 ps after the `init_slot`
registers, through one clock wire of 107 to 133 um that the tree step's
wire estimate hides, and their paths meet by 12.6 ps at global route
(`runs/torrens_voq_route.rst`, sections 13, 17 and 19). The detailed route
of run 15, started again from its global route on 14 threads, went from
85,157 violations after its first iteration to 59 after iteration 7, in 4
hours 33 minutes (section 16), and the working session ended in the next.
The route writes a snapshot after every iteration, and the next session
went on from `drt_iter7.odb` (`TOP_ROUTE_FROM`). That resume routed afresh
the net of a pin that had no access point, as intended, but it read 3,915
violations back from the snapshot, took 2 hours 50 minutes to return to 59
and was stopped (section 18). A third start from the global route, which
now stops after iteration 7, wrote the top's first routed database, with 59 router violations and no antenna
violation, in 4 hours 14 minutes (section 20). The ECO stage read setup
-104.6 ps at SS and hold -6.6 ps on it with extracted parasitics and
stopped in its slew step on an output port, so the top still has no GDS
or sign-off run. A clock-tree trial on run 15's placement leaves small
local gated nets out of the tree and saves 1,965 of its 5,320 BUFx24
(`runs/torrens_voq_place.rst`, section 18). It is not yet in the flow.

Run 14, on the old machine, had routed globally at -1.6 ps with the
uncorrected views. A flat timing trial of it with the partitions' final
netlists and parasitics read setup -83.7 ps on two scan outputs at SS and
hold -14.6 ps into partition inputs at FF (section 11 of the same record).
Run 15 was built on the corrected views and the port slew limit to remove
both, which only the routed top's flat timing can confirm. The scan shift
through all 12 chains passes on run 15's global-routed netlist (section 13).
The open items with their figures are listed in `signoff/pending`, in the
run records and in `doc/verification.rst`.

The table below gives the specification's targets against what was
measured. The partition's figures come from run 12 (flow of `616dc21`, whose
partition RTL and flow are those of every later commit). The testbench and coverage
figures of the top come from the RTL of `18c87c1` with the testbench of
`6ab602f`, as do its mutant figures.
The top's run 15 figures come from the flow of `82793fe` (its second detailed-route start ran with the same stage scripts at `2fd421e`, the resume of section 18 at `fcfd296`, and the routed database of section 20 at `556d215`), and its run 14c
detailed-route and flat-trial figures from the flow of `1f40bdf` (sections
10 and 11 of `runs/torrens_voq_route.rst`). The README's figures come
from the commits named here, and each names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.067 ns at SS | setup +14.3 ps at SS, hold +8.2 ps at FF, in func, bist and shift | `signoff`, run 12 |
| Core clock, top | within 5% of the period (-53 ps) at placement | top run 15 at `82793fe`: -127.2 ps, TNS -4,446.5 ps, 80 endpoints (placed, no tree, before timing repair; run 14: -97.6 ps; run 13 at `6b9c940`: +1.1 ps); after the global route's repair -42.3 ps; partition run 12: +31.4 ps, TNS 0 | `runs/torrens_voq_place.rst`, `runs/voq_partition_route.rst` |
| Setup and hold in all three modes, 5% OCV | closed | partition closed at SS, TT and FF; top not run by `signoff`, routed top at -104.6 ps setup (SS) and -6.6 ps hold before its ECO | `signoff`, run 12; `runs/torrens_voq_route.rst`, section 20 |
| Partition routing | no violation | 0 violations (detailed route and sign-off DRC) | run 12 |
| Top routing | no violation | global route without overflow after 17 extra iterations (run 15); routed with 59 detailed-router violations after iteration 7 (4 h 14 min on 14 threads, route stage of `556d215`), no antenna violation | `runs/torrens_voq_route.rst`, run 15, sections 16 and 20 |
| Static IR drop | 3% at 1.25 x peak (0.4% for the partition at peak) | partition 0.25% (1.74 mV); top not run | `signoff` ir, run 12 |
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
| Scan chains | every flop on a chain | partition 2 chains of 1,727 and 1,726 flops, shift passes on the final netlist (1,827 cycles); top 12 chains (3 core chains of 13,054 to 13,055 flops), shift passes on run 15's global-routed netlist, not yet on a final one | `tests/scan/scan_shift.py`, runs 12 and 15 |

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
