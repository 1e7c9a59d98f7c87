# -----------------------------------------------------------------------------
# common.sdc : voq_partition clock, port budgets and derates
# -----------------------------------------------------------------------------
# Units are ps and fF. The mode file sets clock_period, the test and scan
# port delays and its case analysis before sourcing this file.

# =============================================================================
# Core clock
# =============================================================================
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Drivers, loads and derates
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# =============================================================================
# Port budgets
# =============================================================================
# Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write buses, tokens, BIST start, reset and identity from top registers
set registered_inputs [get_ports {wr*_valid wr*_slot* wr*_next* wr*_cell* wr*_desc* \
                                  free_credit* bist_start rst_n partition_id*}]
set_input_delay {*}$outside -max 700 $registered_inputs
set_input_delay {*}$outside -min 20  $registered_inputs

# Test controls
set_input_delay {*}$outside -max $test_control_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 20                  [get_ports {test_mode scan_en}]

# Read commands: slot from the head-table macros, valid from a top register
set read_commands [get_ports {rd*_valid rd*_slot*}]
set_input_delay {*}$outside -max 500 $read_commands
set_input_delay {*}$outside -min 190 [get_ports rd*_slot*]
set_input_delay {*}$outside -min 20  [get_ports rd*_valid]

# Read returns, tokens and BIST status to top registers
set registered_outputs [get_ports {ret*_valid ret*_cell* ret*_desc* ret*_next* ret*_error* \
                                   free_valid* free_entry* bist_done bist_fail}]
set_output_delay {*}$outside -max 800 $registered_outputs
set_output_delay {*}$outside -min 0   $registered_outputs

# Scan chain ends
set_input_delay  {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay  {*}$outside -min 20          [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
