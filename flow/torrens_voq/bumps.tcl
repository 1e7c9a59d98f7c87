# -----------------------------------------------------------------------------
# bumps.tcl : supply pins under the bumps
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top   [expr { [$die yMax] / double($dbu) }]

# =============================================================================
# Bump array
# =============================================================================
# Bumps stand on the chip's 50 um grid, offset by half a pitch from the die
# corner, with VDD and VSS alternating like a chessboard. A 16 um pad must lie
# inside the die and clear of the keep-out at the northeast corner.
set pitch    50.0
set pad      16.0
set keepout  $::env(VOQ_KEEPOUT)
set keepout_left   [expr { $die_right - $keepout }]
set keepout_bottom [expr { $die_top - $keepout }]

set bumps {}
for { set column 0 } { $pitch / 2 + $column * $pitch + $pad / 2 <= $die_right } { incr column } {
  for { set row 0 } { $pitch / 2 + $row * $pitch + $pad / 2 <= $die_top } { incr row } {
    set x [expr { $pitch / 2 + $column * $pitch }]
    set y [expr { $pitch / 2 + $row * $pitch }]
    if { $x + $pad / 2 > $keepout_left && $y + $pad / 2 > $keepout_bottom } {
      continue
    }
    set net [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
    lappend bumps [list $net $x $y]
  }
}

# =============================================================================
# Pins under each pad
# =============================================================================
# Each bump lands on every M9 strap of its own net under its pad. That piece
# of strap is a supply pin of the block, and three points along it are the
# bump's feed points for the drop analysis.
proc m9_straps { net } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps $box
      }
    }
  }
  return $straps
}

set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) [m9_straps $net]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set terms($net_name) $bterm
  set points($net_name) {}
}

set half_pad [expr { round($pad / 2 * $dbu) }]
foreach bump $bumps {
  lassign $bump net_name x y
  set center_x [expr { round($x * $dbu) }]
  set center_y [expr { round($y * $dbu) }]
  set found 0
  foreach strap $straps($net_name) {
    set strap_x [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
    if { abs($strap_x - $center_x) > $half_pad } {
      continue
    }
    set bottom [expr { max([$strap yMin], $center_y - $half_pad) }]
    set top    [expr { min([$strap yMax], $center_y + $half_pad) }]
    if { $top <= $bottom } {
      continue
    }
    set bpin [odb::dbBPin_create $terms($net_name)]
    odb::dbBox_create $bpin $m9 [$strap xMin] $bottom [$strap xMax] $top
    $bpin setPlacementStatus FIRM
    foreach fraction {0.125 0.5 0.875} {
      set point_y [expr { $bottom + $fraction * ($top - $bottom) }]
      lappend points($net_name) [format {["M9", %.3f, %.3f]} \
                                   [expr { $strap_x / double($dbu) }] [expr { $point_y / double($dbu) }]]
    }
    set found 1
  }
  if { !$found } {
    utl::error FLW 960 [format "bumps: no %s strap under the bump at %.1f, %.1f um" $net_name $x $y]
  }
}

# The feed points go into the sign-off configuration as power sources.
set output [open $::env(RESULTS_DIR)/bumps.toml w]
foreach net_name {VDD VSS} {
  puts $output "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $output "  $point,"
  }
  puts $output "\]"
}
close $output
utl::info FLW 961 [format "bumps: %d bumps, %d VDD and %d VSS feed points" \
                     [llength $bumps] [llength $points(VDD)] [llength $points(VSS)]]
