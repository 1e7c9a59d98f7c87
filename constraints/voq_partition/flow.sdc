# -----------------------------------------------------------------------------
# flow.sdc : voq_partition constraints for implementation
# -----------------------------------------------------------------------------
# The functional clock with test_mode and scan_en left free, so that repair
# also covers the scan enable tree and the shift paths.
set clock_period       1067
set scan_delay         700

# scan_en and test_mode switch only under the 10 ns shift clock. They get the
# whole functional cycle here, which is still tighter than shift.
set test_control_delay 0

source constraints/voq_partition/common.sdc
