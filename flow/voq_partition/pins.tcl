# -----------------------------------------------------------------------------
# pins.tcl : partition pins along the spine-facing south edge
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Groups
# =============================================================================
# Pins are listed west to east. Within a bus group the same bit of every port
# or lane sits together, because one crossbar mux gathers exactly those bits.
proc bus_bits { pattern } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc interleave { prefixes field } {
  set columns [lmap prefix $prefixes { bus_bits "${prefix}_${field}*" }]
  set names {}
  for { set bit 0 } { $bit < [llength [lindex $columns 0]] } { incr bit } {
    foreach column $columns {
      lappend names [lindex $column $bit]
    }
  }
  return $names
}

set write_buses {wr0 wr1 wr2 wr3}
set lanes       {rd0 rd1 rd2 rd3}
set returns     {ret0 ret1 ret2 ret3}

set order {}
foreach field {cell desc next slot valid} {
  lappend order {*}[interleave $write_buses $field]
}
foreach field {valid slot} {
  lappend order {*}[interleave $lanes $field]
}
foreach bank [bus_bits free_valid*] {
  regexp {\[(\d+)\]$} $bank -> index
  lappend order $bank {*}[lrange [bus_bits free_entry*] [expr { 8 * $index }] [expr { 8 * $index + 7 }]]
  lappend order {*}[bus_bits "free_credit\\\[$index\\\]"]
}
foreach pattern {partition_id* rst_n bist_start bist_done bist_fail clk test_mode scan_en scan_in* scan_out*} {
  lappend order {*}[bus_bits $pattern]
}
foreach field {valid error next desc cell} {
  lappend order {*}[interleave $returns $field]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $order [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 930 "pins: no group for [join [lrange $unplaced 0 9] {, }]"
}

# =============================================================================
# Positions
# =============================================================================
# Pins alternate between M3 and M5 at an even step, each on its own layer's
# track. M5 pins skip the columns of the M5 supply straps, whose places follow
# the grid's pitch and offset from the core edge.
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set edge_left  [expr { $core_left + 1.0 }]
set edge_right [expr { [$core xMax] / double($dbu) - 1.0 }]

set strap_pitch  $::env(VOQ_M5_STRAP_PITCH)
set strap_offset $::env(VOQ_M5_STRAP_OFFSET)
set strap_reach  0.45

set m3_pitch 0.036
set m3_offset 0.009
set m5_pitch 0.048
set m5_offset 0.012

set pin_depth 0.5
set count [llength $order]
set step [expr { ($edge_right - $edge_left) / ($count - 1) }]
if { $step < 0.060 } {
  utl::error FLW 931 [format "pins: %d pins leave %.3f um each on the south edge" $count $step]
}

set previous_m5 -1.0
for { set index 0 } { $index < $count } { incr index } {
  set x [expr { $edge_left + $index * $step }]
  set layer [expr { $index % 2 ? "M5" : "M3" }]
  if { $layer eq "M5" } {
    set phase [expr { fmod($x - $core_left - $strap_offset, $strap_pitch) }]
    if { $phase < $strap_reach || $phase > $strap_pitch - $strap_reach } {
      set layer M3
    }
  }
  if { $layer eq "M3" } {
    set x [expr { $m3_offset + round(($x - $m3_offset) / $m3_pitch) * $m3_pitch }]
    set width 0.018
  } else {
    set x [expr { $m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch }]
    set width 0.024
  }
  place_pin -pin_name [lindex $order $index] -layer $layer \
    -location [list $x [expr { $pin_depth / 2 }]] -pin_size [list $width $pin_depth] \
    -force_to_die_boundary
}
utl::info FLW 932 [format "pins: %d pins on the south edge at a %.3f um step" $count $step]
