# -----------------------------------------------------------------------------
# bist.sdc : voq_partition memory BIST at the core clock
# -----------------------------------------------------------------------------
set clock_period       1067
set scan_delay         700
set test_control_delay 700

# Scan logic idle during the BIST run. The collar select is left free, so
# that the paths it switches are timed in this mode as in func.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/voq_partition/common.sdc
