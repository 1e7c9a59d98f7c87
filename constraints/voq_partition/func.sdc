# -----------------------------------------------------------------------------
# func.sdc : voq_partition functional mode
# -----------------------------------------------------------------------------
set clock_period       1067
set scan_delay         700
set test_control_delay 700

# Scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/voq_partition/common.sdc
