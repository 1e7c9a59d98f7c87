# -----------------------------------------------------------------------------
# macro_band.tcl : keep cells out of the macro row and its channels
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_bottom [expr { min($macro_bottom, [[$inst getBBox] yMin]) }]
  }
}

# Rows under the band are removed, and a placement blockage covers it, so the
# channels stay free for the macro pins' wires and no cell is left without a tap.
set band_bottom [expr { $macro_bottom - round($::env(VOQ_MACRO_HALO) * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $band_bottom } {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [$core xMin] $band_bottom [$core xMax] [$core yMax]
