# -----------------------------------------------------------------------------
# hold_cells.tcl : HB delay cells freed for hold repair
# -----------------------------------------------------------------------------
# The platform bars the HB delay cells along with every other xp cell, so the
# hold repair strings BUFx2 cells of about 11 ps at FF (run 17: 7,087 hold
# buffers after the tree, seven in a row on one scan hop). The stage scripts
# apply DONT_USE_CELLS after this hook, so the list itself is rewritten: the
# other xp cells are named by their first letters, and HB is left out.
set patterns {}
foreach pattern $::env(DONT_USE_CELLS) {
  if { $pattern eq {*xp*_ASAP7*} } {
    lappend patterns A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                     N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
  } else {
    lappend patterns $pattern
  }
}
if { $patterns eq $::env(DONT_USE_CELLS) } {
  utl::error FLW 958 "hold_cells: DONT_USE_CELLS has no *xp*_ASAP7* entry"
}
set ::env(DONT_USE_CELLS) $patterns
utl::info FLW 959 "hold_cells: DONT_USE_CELLS is now $patterns"
