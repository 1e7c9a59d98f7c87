# -----------------------------------------------------------------------------
# bist.sdc : torrens_voq memory BIST at the core clock
# -----------------------------------------------------------------------------
# The BIST engines own the macros through registers, not through a port, so
# this mode has the functional clocks and case analysis.
set core_period        1067
set ring_period        8000
set scan_delay         430
set test_control_delay 430

# Scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/torrens_voq/common.sdc
