# -----------------------------------------------------------------------------
# floorplan.tcl : scan flops and the partition outline
# -----------------------------------------------------------------------------
source $::env(VOQ_FLOW_DIR)/common/scan_replace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Areas
# =============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# =============================================================================
# Outline
# =============================================================================
# The core holds the scan netlist grown by the clock tree, repair and hold
# buffers at the target utilization, in a 1.4:1 rectangle.
set utilization $::env(VOQ_UTILIZATION)
set aspect      $::env(VOQ_ASPECT)
set growth      $::env(VOQ_CELL_GROWTH)
set core_area [expr { ($cell_area * $growth + $macro_area) / $utilization }]

set site_width 0.054
set row_height 0.270
set core_width  [expr { ceil(sqrt($core_area * $aspect) / $site_width) * $site_width }]
set core_height [expr { ceil($core_width / $aspect / $row_height) * $row_height }]
set derived_width  $core_width
set derived_height $core_height

# After RTL freeze the frozen core stands, as long as the netlist still fits.
source $::env(VOQ_FLOW_DIR)/common/frozen_outline.tcl
lassign [voq_frozen_outline voq_partition $core_width $core_height] core_width core_height

# Margins hold the pins below the rows and keep the west, east and north
# edges clear of the neighbour's wires.
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 4 * $row_height }]
set die_width  [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cell_area_um2   %10.1f" $cell_area]
puts $report [format "macro_area_um2  %10.1f" $macro_area]
puts $report [format "cell_growth     %10.2f" $growth]
puts $report [format "utilization     %10.2f" $utilization]
puts $report [format "derived_core_um %10.3f x %.3f" $derived_width $derived_height]
puts $report [format "core_um         %10.3f x %.3f" $core_width $core_height]
puts $report [format "die_um          %10.3f x %.3f" $die_width $die_height]
close $report
utl::info FLW 910 [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
                     $cell_area $macro_area $core_width $core_height]
