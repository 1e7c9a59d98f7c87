# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis with clock gates and named registers
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# =============================================================================
# Generic synthesis
# =============================================================================
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

splitnets

# =============================================================================
# Clock gates
# =============================================================================
# The sync resets move into the data logic, as the reset-less library flops
# need anyway. The reset then joins the enable, so registers with both can
# share a gate. SE is tied low here and moved to scan_en with the scan flops.
dfflegalize -cell {$_DFFE_PP_} 01 t:\$_SDFF_* t:\$_SDFFE_* t:\$_SDFFCE_*
opt -nosdff -fast
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Register names follow the RTL, so that netlists can be matched register by
# register against the RTL. Legalization made new cells, so this comes after.
yosys rename -wire t:*DFF*

# =============================================================================
# Technology mapping
# =============================================================================
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# =============================================================================
# Reports and netlist
# =============================================================================
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
