# -----------------------------------------------------------------------------
# synth_keep.tcl : modules that the top's synthesis keeps whole
# -----------------------------------------------------------------------------
# Run at the canonicalize step (SYNTH_CANONICALIZE_TCL), before the common
# synthesis script flattens the design. Each hold multiplexer in front of a
# lane's port and skid registers stays a module of its own, so that its select
# is not folded into a register enable and so into a clock gate's enable.
# Elaboration makes one module per instance: two per lane, eight in all.
setattr -mod -set keep_hierarchy 1 hold_mux*
select -assert-mod-count 8 hold_mux*
