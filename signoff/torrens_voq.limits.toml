# Torrens-VOQ top level: limits of the block specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic (estimate 16,000 cells), as a ceiling
cells = 32000

[limits]
# 3% at 1.25 times peak power is 2.4% at the workload's power, of which the top takes 2.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.067
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.032]

# Port budgets by interface
[[timing.port]]
name = ["in*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["lane*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput under uniform random destinations, 16 banks
[[goal]]
figure = "bench_cells_per_port_cycle"
min = 0.95
