# -----------------------------------------------------------------------------
# voq_partition.toml : sign-off settings of the partition
# -----------------------------------------------------------------------------
include = "signoff/voq_partition.limits.toml"
design  = "designs/voq_partition.json"

# The flow's work folder; a trial run in another folder is judged with
# -D work=FOLDER.
[vars]
work = "build/voq_partition"

[files]
synth = "$work/results/asap7/voq_partition/base/1_2_yosys.v"
odb   = "$work/results/asap7/voq_partition/base/6_final.odb"
gds   = "$work/results/asap7/voq_partition/base/6_final.gds"

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top's tables, which the partition's bench runs around it
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/voq_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/voq_partition/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/voq_partition/bist.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Inputs from top registers and outputs to them, across the spine
[[timing.port]]
name      = ["wr*", "free_credit*", "bist_start", "rst_n", "partition_id*", "test_mode", "scan_en"]
input_ns  = [0.020, 0.700]

# Read slots from the head-table macros, read valids from top registers
[[timing.port]]
name      = ["rd*_slot*"]
input_ns  = [0.190, 0.500]

[[timing.port]]
name      = ["rd*_valid"]
input_ns  = [0.020, 0.500]

[[timing.port]]
name      = ["ret*", "free_valid*", "free_entry*", "bist_done", "bist_fail"]
output_ns = [0.000, 0.800]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "bist"]
input_ns  = [0.020, 0.700]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "bist"]
output_ns = [0.000, 0.700]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.020, 4.000]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and clock gates take scan_en after synthesis"

# =============================================================================
# Structure
# =============================================================================
# The partition's port list carries test_mode with the other test pins. Its
# clock gates take their test enable from scan_en, so no cell reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a port of the partition's test interface that no partition logic needs"
