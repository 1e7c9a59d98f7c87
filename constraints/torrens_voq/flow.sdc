# -----------------------------------------------------------------------------
# flow.sdc : torrens_voq constraints for implementation
# -----------------------------------------------------------------------------
# The functional clocks with test_mode and scan_en left free, so that repair
# also covers the shift paths.
set core_period        1067
set ring_period        8000
set scan_delay         430

# scan_en and test_mode switch only under the 10 ns shift clock. They get the
# whole functional cycle here, which is still tighter than shift.
set test_control_delay 0

source constraints/torrens_voq/common.sdc

# scan_en switches only under the 10 ns shift clock and is timed there in the
# shift mode. Its 38,500 pins get a placed buffer tree after global placement,
# so it is kept out of the implementation's timing repair.
set_false_path -from [get_ports scan_en]
