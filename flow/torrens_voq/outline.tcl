# -----------------------------------------------------------------------------
# outline.tcl : scan flops and the top outline
# -----------------------------------------------------------------------------
source $::env(VOQ_FLOW_DIR)/common/scan_replace.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Partition and areas
# =============================================================================
set partition [$db findMaster voq_partition]
if { $partition == "NULL" } {
  utl::error FLW 940 "outline: no voq_partition abstract is loaded"
}
set partition_width  [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]

set partition_count 0
set cell_area  0.0
set table_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getName] eq "voq_partition" } {
    incr partition_count
  } elseif { [$master isBlock] } {
    set table_area [expr { $table_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $partition_count != 4 } {
  utl::error FLW 941 "outline: $partition_count partitions where 4 are placed"
}

# Every signal pin of a partition is a wire that crosses the spine's centre
# once: write buses and commands reach the east pair, and the merged returns
# of the west pair reach the east column.
set crossing_wires 0
foreach mterm [$partition getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    incr crossing_wires
  }
}

# =============================================================================
# Spine height
# =============================================================================
# East-west wires run on M4 and M6. Only a share of their tracks is left for
# wires that cross the whole spine, the rest is taken by local routing, pin
# access and supply straps.
set track_share $::env(VOQ_TRACK_SHARE)
set tracks_per_um [expr { 1.0 / 0.048 + 1.0 / 0.064 }]
set spine_for_wires [expr { $crossing_wires / ($tracks_per_um * $track_share) }]

# The head tables stand in one row at the spine's centre, where every crossing
# wire passes, and block M1 to M4 there. The spine grows by the share of the
# tracks that the row takes away.
set table [$db findMaster fakeregfile_64x64]
set head_row_height [expr { [$table getHeight] / double($dbu) + 2 * $::env(VOQ_TABLE_HALO) }]
set spine_for_wires [expr { $spine_for_wires + $head_row_height * (1.0 / 0.048) / $tracks_per_um }]

# The spine, the channels and the east column hold the scan netlist grown by
# the clock tree and repair at the target utilization, and the register files.
set row_gap     $::env(VOQ_ROW_GAP)
set east_column $::env(VOQ_EAST_COLUMN)
set keepout     $::env(VOQ_KEEPOUT)
set needed [expr { $cell_area * $::env(VOQ_CELL_GROWTH) / $::env(VOQ_UTILIZATION) + $table_area }]
set beside [expr { ($east_column + $row_gap) * 2 * $partition_height - $keepout * $keepout }]
set spine_for_cells [expr { ($needed - $beside) / (2 * $partition_width + $row_gap + $east_column) }]

set row_height 0.270
set spine [expr { max($spine_for_wires, $spine_for_cells) }]
set spine [expr { ceil($spine / $row_height) * $row_height }]

# =============================================================================
# Outline
# =============================================================================
# Partitions sit on 0.144 um steps, where the M3 and M5 tracks of both levels
# agree. The margin holds the pins outside the rows.
set pin_step 0.144
set margin_x [expr { 9 * $pin_step }]
set margin_y [expr { 4 * $row_height }]
set row_gap  [expr { ceil($row_gap / $pin_step) * $pin_step }]
set core_width  [expr { ceil((2 * $partition_width + $row_gap + $east_column) / 0.054) * 0.054 }]
set core_height [expr { 2 * $partition_height + $spine }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set derived_width  $core_width
set derived_height $core_height

# After RTL freeze the frozen core stands, as long as the netlist still fits.
source $::env(VOQ_FLOW_DIR)/common/frozen_outline.tcl
lassign [voq_frozen_outline torrens_voq $core_width $core_height] core_width core_height
set die_width  [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "partition_um     %10.3f x %.3f" $partition_width $partition_height]
puts $report [format "crossing_wires   %10d" $crossing_wires]
puts $report [format "cell_area_um2    %10.1f" $cell_area]
puts $report [format "table_area_um2   %10.1f" $table_area]
puts $report [format "spine_wires_um   %10.2f" $spine_for_wires]
puts $report [format "spine_cells_um   %10.2f" $spine_for_cells]
puts $report [format "spine_um         %10.2f" $spine]
puts $report [format "derived_core_um  %10.3f x %.3f" $derived_width $derived_height]
puts $report [format "core_um          %10.3f x %.3f" $core_width $core_height]
puts $report [format "die_um           %10.3f x %.3f" $die_width $die_height]
close $report
utl::info FLW 942 [format "outline: %d crossing wires, spine %.2f um (wires %.2f, cells %.2f), die %.3f x %.3f um" \
                     $crossing_wires $spine $spine_for_wires $spine_for_cells $die_width $die_height]
