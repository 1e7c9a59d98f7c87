# -----------------------------------------------------------------------------
# torrens_voq.toml : sign-off settings of the top level
# -----------------------------------------------------------------------------
include = "signoff/torrens_voq.limits.toml"
design  = "design.json"
patience = 4

# The flow's work folders and the partition's views; a trial run in other
# folders is judged with -D.
[vars]
work            = "build/torrens_voq"
partition_work  = "build/voq_partition"
partition_views = "build/voq_partition/abstract_final"

[files]
synth = "$work/results/asap7/torrens_voq/base/1_2_yosys.v"
odb   = "$work/results/asap7/torrens_voq/base/6_final.odb"
gds   = "$work/results/asap7/torrens_voq/base/6_final.gds"

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "voq_partition"
lef  = "$partition_views/voq_partition.lef"
gds  = "$partition_work/results/asap7/voq_partition/base/6_final.gds"
lib  = { slow = "$partition_views/voq_partition_slow.lib", typical = "$partition_views/voq_partition_typical.lib", fast = "$partition_views/voq_partition_fast.lib" }

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/torrens_voq/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/torrens_voq/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/torrens_voq/bist.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Scan ports in the functional modes have the ingress ports' budget, and
# scan_en in shift has the scan ports' budget.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "bist"]
input_ns  = [0.000, 0.430]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "bist"]
output_ns = [0.000, 0.430]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.000, 4.000]

# =============================================================================
# Crossings
# =============================================================================
# Resets are sampled as data by two-flop synchronizers on their own clocks,
# in every mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "core and ring resets enter through their reset synchronizers"

# trst_n clears the TAP flops directly and is released while TCK is stopped
# or TMS is held high, so no TAP flop samples its release.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous by definition and released with TCK idle"

[[crossing]]
scheme = "synchroniser"
# Synthesis names each request register after the synchronizer input that
# it drives.
from   = ["u_register_ring.u_config_crossing.g_follow.u_request_sync.data_in",
          "u_register_ring.u_config_crossing.acknowledge_q",
          "u_register_ring.u_status_crossing.g_follow.u_request_sync.data_in",
          "u_register_ring.u_status_crossing.acknowledge_q",
          "u_tap_controller.u_status_crossing.g_nested.u_request_sync.data_in",
          "u_tap_controller.u_status_crossing.acknowledge_q"]
reason = "request and acknowledge toggles of the word handshakes between ring_clk, tck and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_config_crossing.word_q", "u_register_ring.u_status_crossing.word_q",
          "u_tap_controller.u_status_crossing.word_q"]
reason = "held words, taken when the synchronized request toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_request_toggle", "tap_reset"]
reason = "BIST request toggle and TAP reset state from tck into the BIST controller"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and clock gates take scan_en after synthesis"

# =============================================================================
# Power
# =============================================================================
# Every table is read and written each cycle under the peak workload. The
# sources are the bump feed points that the flow writes to bumps.toml in the
# top's results, and must be copied again whenever the outline changes.
[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 0.6
sources.VDD = [
  ["M9", 27.500, 19.000],
  ["M9", 27.500, 25.000],
  ["M9", 27.500, 31.000],
  ["M9", 17.500, 19.000],
  ["M9", 17.500, 25.000],
  ["M9", 17.500, 31.000],
  ["M9", 27.500, 119.000],
  ["M9", 27.500, 125.000],
  ["M9", 27.500, 131.000],
  ["M9", 17.500, 119.000],
  ["M9", 17.500, 125.000],
  ["M9", 17.500, 131.000],
  ["M9", 27.500, 219.000],
  ["M9", 27.500, 225.000],
  ["M9", 27.500, 231.000],
  ["M9", 17.500, 219.000],
  ["M9", 17.500, 225.000],
  ["M9", 17.500, 231.000],
  ["M9", 27.500, 319.000],
  ["M9", 27.500, 325.000],
  ["M9", 27.500, 331.000],
  ["M9", 17.500, 319.000],
  ["M9", 17.500, 325.000],
  ["M9", 17.500, 331.000],
  ["M9", 77.500, 69.000],
  ["M9", 77.500, 75.000],
  ["M9", 77.500, 81.000],
  ["M9", 67.500, 69.000],
  ["M9", 67.500, 75.000],
  ["M9", 67.500, 81.000],
  ["M9", 77.500, 169.000],
  ["M9", 77.500, 175.000],
  ["M9", 77.500, 181.000],
  ["M9", 67.500, 169.000],
  ["M9", 67.500, 175.000],
  ["M9", 67.500, 181.000],
  ["M9", 77.500, 269.000],
  ["M9", 77.500, 275.000],
  ["M9", 77.500, 281.000],
  ["M9", 67.500, 269.000],
  ["M9", 67.500, 275.000],
  ["M9", 67.500, 281.000],
  ["M9", 77.500, 369.000],
  ["M9", 77.500, 375.000],
  ["M9", 77.500, 381.000],
  ["M9", 67.500, 369.000],
  ["M9", 67.500, 375.000],
  ["M9", 67.500, 381.000],
  ["M9", 127.500, 19.000],
  ["M9", 127.500, 25.000],
  ["M9", 127.500, 31.000],
  ["M9", 117.500, 19.000],
  ["M9", 117.500, 25.000],
  ["M9", 117.500, 31.000],
  ["M9", 127.500, 119.000],
  ["M9", 127.500, 125.000],
  ["M9", 127.500, 131.000],
  ["M9", 117.500, 119.000],
  ["M9", 117.500, 125.000],
  ["M9", 117.500, 131.000],
  ["M9", 127.500, 219.000],
  ["M9", 127.500, 225.000],
  ["M9", 127.500, 231.000],
  ["M9", 117.500, 219.000],
  ["M9", 117.500, 225.000],
  ["M9", 117.500, 231.000],
  ["M9", 127.500, 319.000],
  ["M9", 127.500, 325.000],
  ["M9", 127.500, 331.000],
  ["M9", 117.500, 319.000],
  ["M9", 117.500, 325.000],
  ["M9", 117.500, 331.000],
  ["M9", 177.500, 69.000],
  ["M9", 177.500, 75.000],
  ["M9", 177.500, 81.000],
  ["M9", 167.500, 69.000],
  ["M9", 167.500, 75.000],
  ["M9", 167.500, 81.000],
  ["M9", 177.500, 169.000],
  ["M9", 177.500, 175.000],
  ["M9", 177.500, 181.000],
  ["M9", 167.500, 169.000],
  ["M9", 167.500, 175.000],
  ["M9", 167.500, 181.000],
  ["M9", 177.500, 269.000],
  ["M9", 177.500, 275.000],
  ["M9", 177.500, 281.000],
  ["M9", 167.500, 269.000],
  ["M9", 167.500, 275.000],
  ["M9", 167.500, 281.000],
  ["M9", 177.500, 369.000],
  ["M9", 177.500, 375.000],
  ["M9", 177.500, 381.000],
  ["M9", 167.500, 369.000],
  ["M9", 167.500, 375.000],
  ["M9", 167.500, 381.000],
  ["M9", 227.500, 19.000],
  ["M9", 227.500, 25.000],
  ["M9", 227.500, 31.000],
  ["M9", 217.500, 19.000],
  ["M9", 217.500, 25.000],
  ["M9", 217.500, 31.000],
  ["M9", 227.500, 119.000],
  ["M9", 227.500, 125.000],
  ["M9", 227.500, 131.000],
  ["M9", 217.500, 119.000],
  ["M9", 217.500, 125.000],
  ["M9", 217.500, 131.000],
  ["M9", 227.500, 219.000],
  ["M9", 227.500, 225.000],
  ["M9", 227.500, 231.000],
  ["M9", 217.500, 219.000],
  ["M9", 217.500, 225.000],
  ["M9", 217.500, 231.000],
  ["M9", 227.500, 319.000],
  ["M9", 227.500, 325.000],
  ["M9", 227.500, 331.000],
  ["M9", 217.500, 319.000],
  ["M9", 217.500, 325.000],
  ["M9", 217.500, 331.000],
  ["M9", 277.500, 69.000],
  ["M9", 277.500, 75.000],
  ["M9", 277.500, 81.000],
  ["M9", 267.500, 69.000],
  ["M9", 267.500, 75.000],
  ["M9", 267.500, 81.000],
  ["M9", 277.500, 169.000],
  ["M9", 277.500, 175.000],
  ["M9", 277.500, 181.000],
  ["M9", 267.500, 169.000],
  ["M9", 267.500, 175.000],
  ["M9", 267.500, 181.000],
  ["M9", 277.500, 269.000],
  ["M9", 277.500, 275.000],
  ["M9", 277.500, 281.000],
  ["M9", 267.500, 269.000],
  ["M9", 267.500, 275.000],
  ["M9", 267.500, 281.000],
  ["M9", 277.500, 369.000],
  ["M9", 277.500, 375.000],
  ["M9", 277.500, 381.000],
  ["M9", 267.500, 369.000],
  ["M9", 267.500, 375.000],
  ["M9", 267.500, 381.000],
  ["M9", 327.500, 19.000],
  ["M9", 327.500, 25.000],
  ["M9", 327.500, 31.000],
  ["M9", 317.500, 19.000],
  ["M9", 317.500, 25.000],
  ["M9", 317.500, 31.000],
  ["M9", 327.500, 119.000],
  ["M9", 327.500, 125.000],
  ["M9", 327.500, 131.000],
  ["M9", 317.500, 119.000],
  ["M9", 317.500, 125.000],
  ["M9", 317.500, 131.000],
  ["M9", 327.500, 219.000],
  ["M9", 327.500, 225.000],
  ["M9", 327.500, 231.000],
  ["M9", 317.500, 219.000],
  ["M9", 317.500, 225.000],
  ["M9", 317.500, 231.000],
  ["M9", 327.500, 319.000],
  ["M9", 327.500, 325.000],
  ["M9", 327.500, 331.000],
  ["M9", 317.500, 319.000],
  ["M9", 317.500, 325.000],
  ["M9", 317.500, 331.000],
  ["M9", 377.500, 69.000],
  ["M9", 377.500, 75.000],
  ["M9", 377.500, 81.000],
  ["M9", 367.500, 69.000],
  ["M9", 367.500, 75.000],
  ["M9", 367.500, 81.000],
  ["M9", 377.500, 169.000],
  ["M9", 377.500, 175.000],
  ["M9", 377.500, 181.000],
  ["M9", 367.500, 169.000],
  ["M9", 367.500, 175.000],
  ["M9", 367.500, 181.000],
  ["M9", 377.500, 269.000],
  ["M9", 377.500, 275.000],
  ["M9", 377.500, 281.000],
  ["M9", 367.500, 269.000],
  ["M9", 367.500, 275.000],
  ["M9", 367.500, 281.000],
  ["M9", 377.500, 369.000],
  ["M9", 377.500, 375.000],
  ["M9", 377.500, 381.000],
  ["M9", 367.500, 369.000],
  ["M9", 367.500, 375.000],
  ["M9", 367.500, 381.000],
  ["M9", 427.500, 19.000],
  ["M9", 427.500, 25.000],
  ["M9", 427.500, 31.000],
  ["M9", 417.500, 19.000],
  ["M9", 417.500, 25.000],
  ["M9", 417.500, 31.000],
  ["M9", 427.500, 119.000],
  ["M9", 427.500, 125.000],
  ["M9", 427.500, 131.000],
  ["M9", 417.500, 119.000],
  ["M9", 417.500, 125.000],
  ["M9", 417.500, 131.000],
  ["M9", 427.500, 219.000],
  ["M9", 427.500, 225.000],
  ["M9", 427.500, 231.000],
  ["M9", 417.500, 219.000],
  ["M9", 417.500, 225.000],
  ["M9", 417.500, 231.000],
  ["M9", 427.500, 319.000],
  ["M9", 427.500, 325.000],
  ["M9", 427.500, 331.000],
  ["M9", 417.500, 319.000],
  ["M9", 417.500, 325.000],
  ["M9", 417.500, 331.000],
]
sources.VSS = [
  ["M9", 32.500, 69.000],
  ["M9", 32.500, 75.000],
  ["M9", 32.500, 81.000],
  ["M9", 22.500, 69.000],
  ["M9", 22.500, 75.000],
  ["M9", 22.500, 81.000],
  ["M9", 32.500, 169.000],
  ["M9", 32.500, 175.000],
  ["M9", 32.500, 181.000],
  ["M9", 22.500, 169.000],
  ["M9", 22.500, 175.000],
  ["M9", 22.500, 181.000],
  ["M9", 32.500, 269.000],
  ["M9", 32.500, 275.000],
  ["M9", 32.500, 281.000],
  ["M9", 22.500, 269.000],
  ["M9", 22.500, 275.000],
  ["M9", 22.500, 281.000],
  ["M9", 32.500, 369.000],
  ["M9", 32.500, 375.000],
  ["M9", 32.500, 381.000],
  ["M9", 22.500, 369.000],
  ["M9", 22.500, 375.000],
  ["M9", 22.500, 381.000],
  ["M9", 82.500, 19.000],
  ["M9", 82.500, 25.000],
  ["M9", 82.500, 31.000],
  ["M9", 72.500, 19.000],
  ["M9", 72.500, 25.000],
  ["M9", 72.500, 31.000],
  ["M9", 82.500, 119.000],
  ["M9", 82.500, 125.000],
  ["M9", 82.500, 131.000],
  ["M9", 72.500, 119.000],
  ["M9", 72.500, 125.000],
  ["M9", 72.500, 131.000],
  ["M9", 82.500, 219.000],
  ["M9", 82.500, 225.000],
  ["M9", 82.500, 231.000],
  ["M9", 72.500, 219.000],
  ["M9", 72.500, 225.000],
  ["M9", 72.500, 231.000],
  ["M9", 82.500, 319.000],
  ["M9", 82.500, 325.000],
  ["M9", 82.500, 331.000],
  ["M9", 72.500, 319.000],
  ["M9", 72.500, 325.000],
  ["M9", 72.500, 331.000],
  ["M9", 132.500, 69.000],
  ["M9", 132.500, 75.000],
  ["M9", 132.500, 81.000],
  ["M9", 122.500, 69.000],
  ["M9", 122.500, 75.000],
  ["M9", 122.500, 81.000],
  ["M9", 132.500, 169.000],
  ["M9", 132.500, 175.000],
  ["M9", 132.500, 181.000],
  ["M9", 122.500, 169.000],
  ["M9", 122.500, 175.000],
  ["M9", 122.500, 181.000],
  ["M9", 132.500, 269.000],
  ["M9", 132.500, 275.000],
  ["M9", 132.500, 281.000],
  ["M9", 122.500, 269.000],
  ["M9", 122.500, 275.000],
  ["M9", 122.500, 281.000],
  ["M9", 132.500, 369.000],
  ["M9", 132.500, 375.000],
  ["M9", 132.500, 381.000],
  ["M9", 122.500, 369.000],
  ["M9", 122.500, 375.000],
  ["M9", 122.500, 381.000],
  ["M9", 182.500, 19.000],
  ["M9", 182.500, 25.000],
  ["M9", 182.500, 31.000],
  ["M9", 172.500, 19.000],
  ["M9", 172.500, 25.000],
  ["M9", 172.500, 31.000],
  ["M9", 182.500, 119.000],
  ["M9", 182.500, 125.000],
  ["M9", 182.500, 131.000],
  ["M9", 172.500, 119.000],
  ["M9", 172.500, 125.000],
  ["M9", 172.500, 131.000],
  ["M9", 182.500, 219.000],
  ["M9", 182.500, 225.000],
  ["M9", 182.500, 231.000],
  ["M9", 172.500, 219.000],
  ["M9", 172.500, 225.000],
  ["M9", 172.500, 231.000],
  ["M9", 182.500, 319.000],
  ["M9", 182.500, 325.000],
  ["M9", 182.500, 331.000],
  ["M9", 172.500, 319.000],
  ["M9", 172.500, 325.000],
  ["M9", 172.500, 331.000],
  ["M9", 232.500, 69.000],
  ["M9", 232.500, 75.000],
  ["M9", 232.500, 81.000],
  ["M9", 222.500, 69.000],
  ["M9", 222.500, 75.000],
  ["M9", 222.500, 81.000],
  ["M9", 232.500, 169.000],
  ["M9", 232.500, 175.000],
  ["M9", 232.500, 181.000],
  ["M9", 222.500, 169.000],
  ["M9", 222.500, 175.000],
  ["M9", 222.500, 181.000],
  ["M9", 232.500, 269.000],
  ["M9", 232.500, 275.000],
  ["M9", 232.500, 281.000],
  ["M9", 222.500, 269.000],
  ["M9", 222.500, 275.000],
  ["M9", 222.500, 281.000],
  ["M9", 232.500, 369.000],
  ["M9", 232.500, 375.000],
  ["M9", 232.500, 381.000],
  ["M9", 222.500, 369.000],
  ["M9", 222.500, 375.000],
  ["M9", 222.500, 381.000],
  ["M9", 282.500, 19.000],
  ["M9", 282.500, 25.000],
  ["M9", 282.500, 31.000],
  ["M9", 272.500, 19.000],
  ["M9", 272.500, 25.000],
  ["M9", 272.500, 31.000],
  ["M9", 282.500, 119.000],
  ["M9", 282.500, 125.000],
  ["M9", 282.500, 131.000],
  ["M9", 272.500, 119.000],
  ["M9", 272.500, 125.000],
  ["M9", 272.500, 131.000],
  ["M9", 282.500, 219.000],
  ["M9", 282.500, 225.000],
  ["M9", 282.500, 231.000],
  ["M9", 272.500, 219.000],
  ["M9", 272.500, 225.000],
  ["M9", 272.500, 231.000],
  ["M9", 282.500, 319.000],
  ["M9", 282.500, 325.000],
  ["M9", 282.500, 331.000],
  ["M9", 272.500, 319.000],
  ["M9", 272.500, 325.000],
  ["M9", 272.500, 331.000],
  ["M9", 332.500, 69.000],
  ["M9", 332.500, 75.000],
  ["M9", 332.500, 81.000],
  ["M9", 322.500, 69.000],
  ["M9", 322.500, 75.000],
  ["M9", 322.500, 81.000],
  ["M9", 332.500, 169.000],
  ["M9", 332.500, 175.000],
  ["M9", 332.500, 181.000],
  ["M9", 322.500, 169.000],
  ["M9", 322.500, 175.000],
  ["M9", 322.500, 181.000],
  ["M9", 332.500, 269.000],
  ["M9", 332.500, 275.000],
  ["M9", 332.500, 281.000],
  ["M9", 322.500, 269.000],
  ["M9", 322.500, 275.000],
  ["M9", 322.500, 281.000],
  ["M9", 332.500, 369.000],
  ["M9", 332.500, 375.000],
  ["M9", 332.500, 381.000],
  ["M9", 322.500, 369.000],
  ["M9", 322.500, 375.000],
  ["M9", 322.500, 381.000],
  ["M9", 382.500, 19.000],
  ["M9", 382.500, 25.000],
  ["M9", 382.500, 31.000],
  ["M9", 372.500, 19.000],
  ["M9", 372.500, 25.000],
  ["M9", 372.500, 31.000],
  ["M9", 382.500, 119.000],
  ["M9", 382.500, 125.000],
  ["M9", 382.500, 131.000],
  ["M9", 372.500, 119.000],
  ["M9", 372.500, 125.000],
  ["M9", 372.500, 131.000],
  ["M9", 382.500, 219.000],
  ["M9", 382.500, 225.000],
  ["M9", 382.500, 231.000],
  ["M9", 372.500, 219.000],
  ["M9", 372.500, 225.000],
  ["M9", 372.500, 231.000],
  ["M9", 382.500, 319.000],
  ["M9", 382.500, 325.000],
  ["M9", 382.500, 331.000],
  ["M9", 372.500, 319.000],
  ["M9", 372.500, 325.000],
  ["M9", 372.500, 331.000],
  ["M9", 432.500, 69.000],
  ["M9", 432.500, 75.000],
  ["M9", 432.500, 81.000],
  ["M9", 422.500, 69.000],
  ["M9", 422.500, 75.000],
  ["M9", 422.500, 81.000],
  ["M9", 432.500, 169.000],
  ["M9", 432.500, 175.000],
  ["M9", 432.500, 181.000],
  ["M9", 422.500, 169.000],
  ["M9", 422.500, 175.000],
  ["M9", 422.500, 181.000],
  ["M9", 432.500, 269.000],
  ["M9", 432.500, 275.000],
  ["M9", 432.500, 281.000],
  ["M9", 422.500, 269.000],
  ["M9", 422.500, 275.000],
  ["M9", 422.500, 281.000],
  ["M9", 432.500, 369.000],
  ["M9", 432.500, 375.000],
  ["M9", 432.500, 381.000],
  ["M9", 422.500, 369.000],
  ["M9", 422.500, 375.000],
  ["M9", 422.500, 381.000],
]
