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
# top's results, and must be copied again whenever the outline or the M9
# straps change.
[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 0.6
sources.VDD = [
  ["M9", 31.250, 19.000],
  ["M9", 31.250, 25.000],
  ["M9", 31.250, 31.000],
  ["M9", 26.250, 19.000],
  ["M9", 26.250, 25.000],
  ["M9", 26.250, 31.000],
  ["M9", 21.250, 19.000],
  ["M9", 21.250, 25.000],
  ["M9", 21.250, 31.000],
  ["M9", 31.250, 119.000],
  ["M9", 31.250, 125.000],
  ["M9", 31.250, 131.000],
  ["M9", 26.250, 119.000],
  ["M9", 26.250, 125.000],
  ["M9", 26.250, 131.000],
  ["M9", 21.250, 119.000],
  ["M9", 21.250, 125.000],
  ["M9", 21.250, 131.000],
  ["M9", 31.250, 219.000],
  ["M9", 31.250, 225.000],
  ["M9", 31.250, 231.000],
  ["M9", 26.250, 219.000],
  ["M9", 26.250, 225.000],
  ["M9", 26.250, 231.000],
  ["M9", 21.250, 219.000],
  ["M9", 21.250, 225.000],
  ["M9", 21.250, 231.000],
  ["M9", 31.250, 319.000],
  ["M9", 31.250, 325.000],
  ["M9", 31.250, 331.000],
  ["M9", 26.250, 319.000],
  ["M9", 26.250, 325.000],
  ["M9", 26.250, 331.000],
  ["M9", 21.250, 319.000],
  ["M9", 21.250, 325.000],
  ["M9", 21.250, 331.000],
  ["M9", 81.250, 69.000],
  ["M9", 81.250, 75.000],
  ["M9", 81.250, 81.000],
  ["M9", 76.250, 69.000],
  ["M9", 76.250, 75.000],
  ["M9", 76.250, 81.000],
  ["M9", 71.250, 69.000],
  ["M9", 71.250, 75.000],
  ["M9", 71.250, 81.000],
  ["M9", 81.250, 169.000],
  ["M9", 81.250, 175.000],
  ["M9", 81.250, 181.000],
  ["M9", 76.250, 169.000],
  ["M9", 76.250, 175.000],
  ["M9", 76.250, 181.000],
  ["M9", 71.250, 169.000],
  ["M9", 71.250, 175.000],
  ["M9", 71.250, 181.000],
  ["M9", 81.250, 269.000],
  ["M9", 81.250, 275.000],
  ["M9", 81.250, 281.000],
  ["M9", 76.250, 269.000],
  ["M9", 76.250, 275.000],
  ["M9", 76.250, 281.000],
  ["M9", 71.250, 269.000],
  ["M9", 71.250, 275.000],
  ["M9", 71.250, 281.000],
  ["M9", 81.250, 369.000],
  ["M9", 81.250, 375.000],
  ["M9", 81.250, 381.000],
  ["M9", 76.250, 369.000],
  ["M9", 76.250, 375.000],
  ["M9", 76.250, 381.000],
  ["M9", 71.250, 369.000],
  ["M9", 71.250, 375.000],
  ["M9", 71.250, 381.000],
  ["M9", 131.250, 19.000],
  ["M9", 131.250, 25.000],
  ["M9", 131.250, 31.000],
  ["M9", 126.250, 19.000],
  ["M9", 126.250, 25.000],
  ["M9", 126.250, 31.000],
  ["M9", 121.250, 19.000],
  ["M9", 121.250, 25.000],
  ["M9", 121.250, 31.000],
  ["M9", 131.250, 119.000],
  ["M9", 131.250, 125.000],
  ["M9", 131.250, 131.000],
  ["M9", 126.250, 119.000],
  ["M9", 126.250, 125.000],
  ["M9", 126.250, 131.000],
  ["M9", 121.250, 119.000],
  ["M9", 121.250, 125.000],
  ["M9", 121.250, 131.000],
  ["M9", 131.250, 219.000],
  ["M9", 131.250, 225.000],
  ["M9", 131.250, 231.000],
  ["M9", 126.250, 219.000],
  ["M9", 126.250, 225.000],
  ["M9", 126.250, 231.000],
  ["M9", 121.250, 219.000],
  ["M9", 121.250, 225.000],
  ["M9", 121.250, 231.000],
  ["M9", 131.250, 319.000],
  ["M9", 131.250, 325.000],
  ["M9", 131.250, 331.000],
  ["M9", 126.250, 319.000],
  ["M9", 126.250, 325.000],
  ["M9", 126.250, 331.000],
  ["M9", 121.250, 319.000],
  ["M9", 121.250, 325.000],
  ["M9", 121.250, 331.000],
  ["M9", 181.250, 69.000],
  ["M9", 181.250, 75.000],
  ["M9", 181.250, 81.000],
  ["M9", 176.250, 69.000],
  ["M9", 176.250, 75.000],
  ["M9", 176.250, 81.000],
  ["M9", 171.250, 69.000],
  ["M9", 171.250, 75.000],
  ["M9", 171.250, 81.000],
  ["M9", 181.250, 169.000],
  ["M9", 181.250, 175.000],
  ["M9", 181.250, 181.000],
  ["M9", 176.250, 169.000],
  ["M9", 176.250, 175.000],
  ["M9", 176.250, 181.000],
  ["M9", 171.250, 169.000],
  ["M9", 171.250, 175.000],
  ["M9", 171.250, 181.000],
  ["M9", 181.250, 269.000],
  ["M9", 181.250, 275.000],
  ["M9", 181.250, 281.000],
  ["M9", 176.250, 269.000],
  ["M9", 176.250, 275.000],
  ["M9", 176.250, 281.000],
  ["M9", 171.250, 269.000],
  ["M9", 171.250, 275.000],
  ["M9", 171.250, 281.000],
  ["M9", 181.250, 369.000],
  ["M9", 181.250, 375.000],
  ["M9", 181.250, 381.000],
  ["M9", 176.250, 369.000],
  ["M9", 176.250, 375.000],
  ["M9", 176.250, 381.000],
  ["M9", 171.250, 369.000],
  ["M9", 171.250, 375.000],
  ["M9", 171.250, 381.000],
  ["M9", 231.250, 19.000],
  ["M9", 231.250, 25.000],
  ["M9", 231.250, 31.000],
  ["M9", 226.250, 19.000],
  ["M9", 226.250, 25.000],
  ["M9", 226.250, 31.000],
  ["M9", 221.250, 19.000],
  ["M9", 221.250, 25.000],
  ["M9", 221.250, 31.000],
  ["M9", 231.250, 119.000],
  ["M9", 231.250, 125.000],
  ["M9", 231.250, 131.000],
  ["M9", 226.250, 119.000],
  ["M9", 226.250, 125.000],
  ["M9", 226.250, 131.000],
  ["M9", 221.250, 119.000],
  ["M9", 221.250, 125.000],
  ["M9", 221.250, 131.000],
  ["M9", 231.250, 219.000],
  ["M9", 231.250, 225.000],
  ["M9", 231.250, 231.000],
  ["M9", 226.250, 219.000],
  ["M9", 226.250, 225.000],
  ["M9", 226.250, 231.000],
  ["M9", 221.250, 219.000],
  ["M9", 221.250, 225.000],
  ["M9", 221.250, 231.000],
  ["M9", 231.250, 319.000],
  ["M9", 231.250, 325.000],
  ["M9", 231.250, 331.000],
  ["M9", 226.250, 319.000],
  ["M9", 226.250, 325.000],
  ["M9", 226.250, 331.000],
  ["M9", 221.250, 319.000],
  ["M9", 221.250, 325.000],
  ["M9", 221.250, 331.000],
  ["M9", 281.250, 69.000],
  ["M9", 281.250, 75.000],
  ["M9", 281.250, 81.000],
  ["M9", 276.250, 69.000],
  ["M9", 276.250, 75.000],
  ["M9", 276.250, 81.000],
  ["M9", 271.250, 69.000],
  ["M9", 271.250, 75.000],
  ["M9", 271.250, 81.000],
  ["M9", 281.250, 169.000],
  ["M9", 281.250, 175.000],
  ["M9", 281.250, 181.000],
  ["M9", 276.250, 169.000],
  ["M9", 276.250, 175.000],
  ["M9", 276.250, 181.000],
  ["M9", 271.250, 169.000],
  ["M9", 271.250, 175.000],
  ["M9", 271.250, 181.000],
  ["M9", 281.250, 269.000],
  ["M9", 281.250, 275.000],
  ["M9", 281.250, 281.000],
  ["M9", 276.250, 269.000],
  ["M9", 276.250, 275.000],
  ["M9", 276.250, 281.000],
  ["M9", 271.250, 269.000],
  ["M9", 271.250, 275.000],
  ["M9", 271.250, 281.000],
  ["M9", 281.250, 369.000],
  ["M9", 281.250, 375.000],
  ["M9", 281.250, 381.000],
  ["M9", 276.250, 369.000],
  ["M9", 276.250, 375.000],
  ["M9", 276.250, 381.000],
  ["M9", 271.250, 369.000],
  ["M9", 271.250, 375.000],
  ["M9", 271.250, 381.000],
  ["M9", 331.250, 19.000],
  ["M9", 331.250, 25.000],
  ["M9", 331.250, 31.000],
  ["M9", 326.250, 19.000],
  ["M9", 326.250, 25.000],
  ["M9", 326.250, 31.000],
  ["M9", 321.250, 19.000],
  ["M9", 321.250, 25.000],
  ["M9", 321.250, 31.000],
  ["M9", 331.250, 119.000],
  ["M9", 331.250, 125.000],
  ["M9", 331.250, 131.000],
  ["M9", 326.250, 119.000],
  ["M9", 326.250, 125.000],
  ["M9", 326.250, 131.000],
  ["M9", 321.250, 119.000],
  ["M9", 321.250, 125.000],
  ["M9", 321.250, 131.000],
  ["M9", 331.250, 219.000],
  ["M9", 331.250, 225.000],
  ["M9", 331.250, 231.000],
  ["M9", 326.250, 219.000],
  ["M9", 326.250, 225.000],
  ["M9", 326.250, 231.000],
  ["M9", 321.250, 219.000],
  ["M9", 321.250, 225.000],
  ["M9", 321.250, 231.000],
  ["M9", 331.250, 319.000],
  ["M9", 331.250, 325.000],
  ["M9", 331.250, 331.000],
  ["M9", 326.250, 319.000],
  ["M9", 326.250, 325.000],
  ["M9", 326.250, 331.000],
  ["M9", 321.250, 319.000],
  ["M9", 321.250, 325.000],
  ["M9", 321.250, 331.000],
  ["M9", 381.250, 69.000],
  ["M9", 381.250, 75.000],
  ["M9", 381.250, 81.000],
  ["M9", 376.250, 69.000],
  ["M9", 376.250, 75.000],
  ["M9", 376.250, 81.000],
  ["M9", 371.250, 69.000],
  ["M9", 371.250, 75.000],
  ["M9", 371.250, 81.000],
  ["M9", 381.250, 169.000],
  ["M9", 381.250, 175.000],
  ["M9", 381.250, 181.000],
  ["M9", 376.250, 169.000],
  ["M9", 376.250, 175.000],
  ["M9", 376.250, 181.000],
  ["M9", 371.250, 169.000],
  ["M9", 371.250, 175.000],
  ["M9", 371.250, 181.000],
  ["M9", 381.250, 269.000],
  ["M9", 381.250, 275.000],
  ["M9", 381.250, 281.000],
  ["M9", 376.250, 269.000],
  ["M9", 376.250, 275.000],
  ["M9", 376.250, 281.000],
  ["M9", 371.250, 269.000],
  ["M9", 371.250, 275.000],
  ["M9", 371.250, 281.000],
  ["M9", 381.250, 369.000],
  ["M9", 381.250, 375.000],
  ["M9", 381.250, 381.000],
  ["M9", 376.250, 369.000],
  ["M9", 376.250, 375.000],
  ["M9", 376.250, 381.000],
  ["M9", 371.250, 369.000],
  ["M9", 371.250, 375.000],
  ["M9", 371.250, 381.000],
  ["M9", 431.250, 19.000],
  ["M9", 431.250, 25.000],
  ["M9", 431.250, 31.000],
  ["M9", 426.250, 19.000],
  ["M9", 426.250, 25.000],
  ["M9", 426.250, 31.000],
  ["M9", 421.250, 19.000],
  ["M9", 421.250, 25.000],
  ["M9", 421.250, 31.000],
  ["M9", 431.250, 119.000],
  ["M9", 431.250, 125.000],
  ["M9", 431.250, 131.000],
  ["M9", 426.250, 119.000],
  ["M9", 426.250, 125.000],
  ["M9", 426.250, 131.000],
  ["M9", 421.250, 119.000],
  ["M9", 421.250, 125.000],
  ["M9", 421.250, 131.000],
  ["M9", 431.250, 219.000],
  ["M9", 431.250, 225.000],
  ["M9", 431.250, 231.000],
  ["M9", 426.250, 219.000],
  ["M9", 426.250, 225.000],
  ["M9", 426.250, 231.000],
  ["M9", 421.250, 219.000],
  ["M9", 421.250, 225.000],
  ["M9", 421.250, 231.000],
  ["M9", 431.250, 319.000],
  ["M9", 431.250, 325.000],
  ["M9", 431.250, 331.000],
  ["M9", 426.250, 319.000],
  ["M9", 426.250, 325.000],
  ["M9", 426.250, 331.000],
  ["M9", 421.250, 319.000],
  ["M9", 421.250, 325.000],
  ["M9", 421.250, 331.000],
]
sources.VSS = [
  ["M9", 28.750, 69.000],
  ["M9", 28.750, 75.000],
  ["M9", 28.750, 81.000],
  ["M9", 23.750, 69.000],
  ["M9", 23.750, 75.000],
  ["M9", 23.750, 81.000],
  ["M9", 18.750, 69.000],
  ["M9", 18.750, 75.000],
  ["M9", 18.750, 81.000],
  ["M9", 28.750, 169.000],
  ["M9", 28.750, 175.000],
  ["M9", 28.750, 181.000],
  ["M9", 23.750, 169.000],
  ["M9", 23.750, 175.000],
  ["M9", 23.750, 181.000],
  ["M9", 18.750, 169.000],
  ["M9", 18.750, 175.000],
  ["M9", 18.750, 181.000],
  ["M9", 28.750, 269.000],
  ["M9", 28.750, 275.000],
  ["M9", 28.750, 281.000],
  ["M9", 23.750, 269.000],
  ["M9", 23.750, 275.000],
  ["M9", 23.750, 281.000],
  ["M9", 18.750, 269.000],
  ["M9", 18.750, 275.000],
  ["M9", 18.750, 281.000],
  ["M9", 28.750, 369.000],
  ["M9", 28.750, 375.000],
  ["M9", 28.750, 381.000],
  ["M9", 23.750, 369.000],
  ["M9", 23.750, 375.000],
  ["M9", 23.750, 381.000],
  ["M9", 18.750, 369.000],
  ["M9", 18.750, 375.000],
  ["M9", 18.750, 381.000],
  ["M9", 78.750, 19.000],
  ["M9", 78.750, 25.000],
  ["M9", 78.750, 31.000],
  ["M9", 73.750, 19.000],
  ["M9", 73.750, 25.000],
  ["M9", 73.750, 31.000],
  ["M9", 68.750, 19.000],
  ["M9", 68.750, 25.000],
  ["M9", 68.750, 31.000],
  ["M9", 78.750, 119.000],
  ["M9", 78.750, 125.000],
  ["M9", 78.750, 131.000],
  ["M9", 73.750, 119.000],
  ["M9", 73.750, 125.000],
  ["M9", 73.750, 131.000],
  ["M9", 68.750, 119.000],
  ["M9", 68.750, 125.000],
  ["M9", 68.750, 131.000],
  ["M9", 78.750, 219.000],
  ["M9", 78.750, 225.000],
  ["M9", 78.750, 231.000],
  ["M9", 73.750, 219.000],
  ["M9", 73.750, 225.000],
  ["M9", 73.750, 231.000],
  ["M9", 68.750, 219.000],
  ["M9", 68.750, 225.000],
  ["M9", 68.750, 231.000],
  ["M9", 78.750, 319.000],
  ["M9", 78.750, 325.000],
  ["M9", 78.750, 331.000],
  ["M9", 73.750, 319.000],
  ["M9", 73.750, 325.000],
  ["M9", 73.750, 331.000],
  ["M9", 68.750, 319.000],
  ["M9", 68.750, 325.000],
  ["M9", 68.750, 331.000],
  ["M9", 128.750, 69.000],
  ["M9", 128.750, 75.000],
  ["M9", 128.750, 81.000],
  ["M9", 123.750, 69.000],
  ["M9", 123.750, 75.000],
  ["M9", 123.750, 81.000],
  ["M9", 118.750, 69.000],
  ["M9", 118.750, 75.000],
  ["M9", 118.750, 81.000],
  ["M9", 128.750, 169.000],
  ["M9", 128.750, 175.000],
  ["M9", 128.750, 181.000],
  ["M9", 123.750, 169.000],
  ["M9", 123.750, 175.000],
  ["M9", 123.750, 181.000],
  ["M9", 118.750, 169.000],
  ["M9", 118.750, 175.000],
  ["M9", 118.750, 181.000],
  ["M9", 128.750, 269.000],
  ["M9", 128.750, 275.000],
  ["M9", 128.750, 281.000],
  ["M9", 123.750, 269.000],
  ["M9", 123.750, 275.000],
  ["M9", 123.750, 281.000],
  ["M9", 118.750, 269.000],
  ["M9", 118.750, 275.000],
  ["M9", 118.750, 281.000],
  ["M9", 128.750, 369.000],
  ["M9", 128.750, 375.000],
  ["M9", 128.750, 381.000],
  ["M9", 123.750, 369.000],
  ["M9", 123.750, 375.000],
  ["M9", 123.750, 381.000],
  ["M9", 118.750, 369.000],
  ["M9", 118.750, 375.000],
  ["M9", 118.750, 381.000],
  ["M9", 178.750, 19.000],
  ["M9", 178.750, 25.000],
  ["M9", 178.750, 31.000],
  ["M9", 173.750, 19.000],
  ["M9", 173.750, 25.000],
  ["M9", 173.750, 31.000],
  ["M9", 168.750, 19.000],
  ["M9", 168.750, 25.000],
  ["M9", 168.750, 31.000],
  ["M9", 178.750, 119.000],
  ["M9", 178.750, 125.000],
  ["M9", 178.750, 131.000],
  ["M9", 173.750, 119.000],
  ["M9", 173.750, 125.000],
  ["M9", 173.750, 131.000],
  ["M9", 168.750, 119.000],
  ["M9", 168.750, 125.000],
  ["M9", 168.750, 131.000],
  ["M9", 178.750, 219.000],
  ["M9", 178.750, 225.000],
  ["M9", 178.750, 231.000],
  ["M9", 173.750, 219.000],
  ["M9", 173.750, 225.000],
  ["M9", 173.750, 231.000],
  ["M9", 168.750, 219.000],
  ["M9", 168.750, 225.000],
  ["M9", 168.750, 231.000],
  ["M9", 178.750, 319.000],
  ["M9", 178.750, 325.000],
  ["M9", 178.750, 331.000],
  ["M9", 173.750, 319.000],
  ["M9", 173.750, 325.000],
  ["M9", 173.750, 331.000],
  ["M9", 168.750, 319.000],
  ["M9", 168.750, 325.000],
  ["M9", 168.750, 331.000],
  ["M9", 228.750, 69.000],
  ["M9", 228.750, 75.000],
  ["M9", 228.750, 81.000],
  ["M9", 223.750, 69.000],
  ["M9", 223.750, 75.000],
  ["M9", 223.750, 81.000],
  ["M9", 218.750, 69.000],
  ["M9", 218.750, 75.000],
  ["M9", 218.750, 81.000],
  ["M9", 228.750, 169.000],
  ["M9", 228.750, 175.000],
  ["M9", 228.750, 181.000],
  ["M9", 223.750, 169.000],
  ["M9", 223.750, 175.000],
  ["M9", 223.750, 181.000],
  ["M9", 218.750, 169.000],
  ["M9", 218.750, 175.000],
  ["M9", 218.750, 181.000],
  ["M9", 228.750, 269.000],
  ["M9", 228.750, 275.000],
  ["M9", 228.750, 281.000],
  ["M9", 223.750, 269.000],
  ["M9", 223.750, 275.000],
  ["M9", 223.750, 281.000],
  ["M9", 218.750, 269.000],
  ["M9", 218.750, 275.000],
  ["M9", 218.750, 281.000],
  ["M9", 228.750, 369.000],
  ["M9", 228.750, 375.000],
  ["M9", 228.750, 381.000],
  ["M9", 223.750, 369.000],
  ["M9", 223.750, 375.000],
  ["M9", 223.750, 381.000],
  ["M9", 218.750, 369.000],
  ["M9", 218.750, 375.000],
  ["M9", 218.750, 381.000],
  ["M9", 278.750, 19.000],
  ["M9", 278.750, 25.000],
  ["M9", 278.750, 31.000],
  ["M9", 273.750, 19.000],
  ["M9", 273.750, 25.000],
  ["M9", 273.750, 31.000],
  ["M9", 268.750, 19.000],
  ["M9", 268.750, 25.000],
  ["M9", 268.750, 31.000],
  ["M9", 278.750, 119.000],
  ["M9", 278.750, 125.000],
  ["M9", 278.750, 131.000],
  ["M9", 273.750, 119.000],
  ["M9", 273.750, 125.000],
  ["M9", 273.750, 131.000],
  ["M9", 268.750, 119.000],
  ["M9", 268.750, 125.000],
  ["M9", 268.750, 131.000],
  ["M9", 278.750, 219.000],
  ["M9", 278.750, 225.000],
  ["M9", 278.750, 231.000],
  ["M9", 273.750, 219.000],
  ["M9", 273.750, 225.000],
  ["M9", 273.750, 231.000],
  ["M9", 268.750, 219.000],
  ["M9", 268.750, 225.000],
  ["M9", 268.750, 231.000],
  ["M9", 278.750, 319.000],
  ["M9", 278.750, 325.000],
  ["M9", 278.750, 331.000],
  ["M9", 273.750, 319.000],
  ["M9", 273.750, 325.000],
  ["M9", 273.750, 331.000],
  ["M9", 268.750, 319.000],
  ["M9", 268.750, 325.000],
  ["M9", 268.750, 331.000],
  ["M9", 328.750, 69.000],
  ["M9", 328.750, 75.000],
  ["M9", 328.750, 81.000],
  ["M9", 323.750, 69.000],
  ["M9", 323.750, 75.000],
  ["M9", 323.750, 81.000],
  ["M9", 318.750, 69.000],
  ["M9", 318.750, 75.000],
  ["M9", 318.750, 81.000],
  ["M9", 328.750, 169.000],
  ["M9", 328.750, 175.000],
  ["M9", 328.750, 181.000],
  ["M9", 323.750, 169.000],
  ["M9", 323.750, 175.000],
  ["M9", 323.750, 181.000],
  ["M9", 318.750, 169.000],
  ["M9", 318.750, 175.000],
  ["M9", 318.750, 181.000],
  ["M9", 328.750, 269.000],
  ["M9", 328.750, 275.000],
  ["M9", 328.750, 281.000],
  ["M9", 323.750, 269.000],
  ["M9", 323.750, 275.000],
  ["M9", 323.750, 281.000],
  ["M9", 318.750, 269.000],
  ["M9", 318.750, 275.000],
  ["M9", 318.750, 281.000],
  ["M9", 328.750, 369.000],
  ["M9", 328.750, 375.000],
  ["M9", 328.750, 381.000],
  ["M9", 323.750, 369.000],
  ["M9", 323.750, 375.000],
  ["M9", 323.750, 381.000],
  ["M9", 318.750, 369.000],
  ["M9", 318.750, 375.000],
  ["M9", 318.750, 381.000],
  ["M9", 378.750, 19.000],
  ["M9", 378.750, 25.000],
  ["M9", 378.750, 31.000],
  ["M9", 373.750, 19.000],
  ["M9", 373.750, 25.000],
  ["M9", 373.750, 31.000],
  ["M9", 368.750, 19.000],
  ["M9", 368.750, 25.000],
  ["M9", 368.750, 31.000],
  ["M9", 378.750, 119.000],
  ["M9", 378.750, 125.000],
  ["M9", 378.750, 131.000],
  ["M9", 373.750, 119.000],
  ["M9", 373.750, 125.000],
  ["M9", 373.750, 131.000],
  ["M9", 368.750, 119.000],
  ["M9", 368.750, 125.000],
  ["M9", 368.750, 131.000],
  ["M9", 378.750, 219.000],
  ["M9", 378.750, 225.000],
  ["M9", 378.750, 231.000],
  ["M9", 373.750, 219.000],
  ["M9", 373.750, 225.000],
  ["M9", 373.750, 231.000],
  ["M9", 368.750, 219.000],
  ["M9", 368.750, 225.000],
  ["M9", 368.750, 231.000],
  ["M9", 378.750, 319.000],
  ["M9", 378.750, 325.000],
  ["M9", 378.750, 331.000],
  ["M9", 373.750, 319.000],
  ["M9", 373.750, 325.000],
  ["M9", 373.750, 331.000],
  ["M9", 368.750, 319.000],
  ["M9", 368.750, 325.000],
  ["M9", 368.750, 331.000],
  ["M9", 428.750, 69.000],
  ["M9", 428.750, 75.000],
  ["M9", 428.750, 81.000],
  ["M9", 423.750, 69.000],
  ["M9", 423.750, 75.000],
  ["M9", 423.750, 81.000],
  ["M9", 418.750, 69.000],
  ["M9", 418.750, 75.000],
  ["M9", 418.750, 81.000],
  ["M9", 428.750, 169.000],
  ["M9", 428.750, 175.000],
  ["M9", 428.750, 181.000],
  ["M9", 423.750, 169.000],
  ["M9", 423.750, 175.000],
  ["M9", 423.750, 181.000],
  ["M9", 418.750, 169.000],
  ["M9", 418.750, 175.000],
  ["M9", 418.750, 181.000],
  ["M9", 428.750, 269.000],
  ["M9", 428.750, 275.000],
  ["M9", 428.750, 281.000],
  ["M9", 423.750, 269.000],
  ["M9", 423.750, 275.000],
  ["M9", 423.750, 281.000],
  ["M9", 418.750, 269.000],
  ["M9", 418.750, 275.000],
  ["M9", 418.750, 281.000],
  ["M9", 428.750, 369.000],
  ["M9", 428.750, 375.000],
  ["M9", 428.750, 381.000],
  ["M9", 423.750, 369.000],
  ["M9", 423.750, 375.000],
  ["M9", 423.750, 381.000],
  ["M9", 418.750, 369.000],
  ["M9", 418.750, 375.000],
  ["M9", 418.750, 381.000],
]
