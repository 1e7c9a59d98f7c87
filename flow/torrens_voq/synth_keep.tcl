# -----------------------------------------------------------------------------
# synth_keep.tcl : modules that the top's synthesis keeps whole
# -----------------------------------------------------------------------------
# Run at the canonicalize step (SYNTH_CANONICALIZE_TCL), before the common
# synthesis script flattens the design. Each hold multiplexer in front of a
# slice of a lane's port register stays a module of its own, so that its
# select is not folded into a register enable and so into a clock gate's
# enable, and each slice keeps a select gate of its own. Elaboration makes one
# module per instance: eight slices per lane, 32 in all.
setattr -mod -set keep_hierarchy 1 hold_mux*
select -assert-mod-count 32 hold_mux*
