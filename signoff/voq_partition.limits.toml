# Torrens-VOQ partition: limits of the block specification
kind = "block"
kit = "asap7"

# Planned size of one partition (estimate 26,000 cells), as a ceiling
cells = 52000

[limits]
# 3% at 1.25 times peak power is 2.4% at the workload's power, of which a partition takes 0.4%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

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
