# -----------------------------------------------------------------------------
# shift.sdc : torrens_voq scan mode at the shift clock
# -----------------------------------------------------------------------------
set core_period        10000
set ring_period        10000
set scan_delay         4000
set test_control_delay 4000

# Test mode on. scan_en stays free, because capture cycles run at this clock
# too and both the shift and the functional paths must be timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/torrens_voq/common.sdc
