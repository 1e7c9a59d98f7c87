# -----------------------------------------------------------------------------
# common.sdc : torrens_voq clocks, port budgets and crossings
# -----------------------------------------------------------------------------
# Units are ps and fF. The mode file sets core_period, ring_period,
# scan_delay and test_control_delay and its case analysis before sourcing
# this file.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck      -period 20000        [get_ports tck]

set_clock_uncertainty -setup 32 [get_clocks {clk ring_clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk tck}]

# =============================================================================
# Drivers, loads and derates
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The libraries limit slew at cell pins only. A port at the end of a long wire
# gets the same limit, so that repair buffers the wire rather than leaving
# over a nanosecond of slew at the pin (scan_out[3], run 14 at global route).
set_max_transition 320 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Core clock ports
# =============================================================================
# Delays count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Ingress ports
set ingress_inputs [get_ports {in*_valid in*_cell* in*_desc*}]
set_input_delay  {*}$core_outside -max 430 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 430 [get_ports in*_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in*_ready]

# Departure lanes
set lane_outputs [get_ports {lane*_valid lane*_cell* lane*_desc*}]
set_input_delay  {*}$core_outside -max 530 [get_ports lane*_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports lane*_ready]
set_output_delay {*}$core_outside -max 530 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# Scan chains 0 to 10 and the scan controls
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
                                  scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                                  scan_out[10]}]
set_input_delay  {*}$core_outside -max $scan_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0           $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0           $core_scan_outputs
set_input_delay  {*}$core_outside -max $test_control_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_outside -min 0                   [get_ports {test_mode scan_en}]

# =============================================================================
# Ring clock ports
# =============================================================================
set ring_outside [at_mean_arrival ring_clk]

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Scan chain 11 runs through the ring domain, and scan_en reaches it too.
set_input_delay  {*}$ring_outside -max $scan_delay [get_ports {scan_in[11]}]
set_input_delay  {*}$ring_outside -min 0           [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max $scan_delay [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0           [get_ports {scan_out[11]}]
set_input_delay  {*}$ring_outside -max $test_control_delay -add_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$ring_outside -min 0                   -add_delay [get_ports {test_mode scan_en}]

# =============================================================================
# Test clock ports
# =============================================================================
# tdo is launched on the rising edge of tck, so it has the whole 10 ns budget.
set tap_outside [at_mean_arrival tck]
set_input_delay  {*}$tap_outside -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$tap_outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0     [get_ports tdo]

# =============================================================================
# Asynchronous resets
# =============================================================================
# rst_n and ring_rst_n feed only the first stage of their two-flop
# synchronizers, and trst_n clears the TAP asynchronously. Each path is bounded
# by one period of the clock that samples it, and has no hold check because
# the reset is not timed to any clock outside.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# trst_n also enters a core-clock synchronizer that restarts the BIST status
# handshake. The TAP's flops and that synchronizer take trst_n within a core
# period, so the tck side is in reset before the core side withdraws its
# request, two core cycles after the synchronizer at the earliest.
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks {clk tck}]

# =============================================================================
# Clock domain crossings
# =============================================================================
# Configuration and status words cross between ring_clk and clk under a
# request and acknowledge handshake. The held word must settle within one core
# period, before the synchronized request can sample it, and there is no hold
# relation between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The BIST request toggle crosses from tck to clk through a synchronizer, and
# the BIST status is held in clk registers while the TAP captures it. Both are
# bounded by one core period, with no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
