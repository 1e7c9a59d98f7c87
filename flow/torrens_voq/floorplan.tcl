# -----------------------------------------------------------------------------
# floorplan.tcl : partitions, tables, keep-out and pins of the top
# -----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_right   [expr { [$die xMax] / double($dbu) }]
set die_top     [expr { [$die yMax] / double($dbu) }]
set core_left   [expr { [$core xMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# =============================================================================
# Partitions
# =============================================================================
# Partitions 0 and 1 form the north row (R0), 2 and 3 the south row (MX), so
# that every pin edge faces the spine. Columns sit on 0.144 um steps, where
# the M3 and M5 tracks of both levels agree.
set partitions [instances_of voq_partition]
if { [llength $partitions] != 4 } {
  utl::error FLW 950 "floorplan: [llength $partitions] partitions where 4 are placed"
}
set partition_master [$db findMaster voq_partition]
set partition_width  [expr { [$partition_master getWidth] / double($dbu) }]
set partition_height [expr { [$partition_master getHeight] / double($dbu) }]

set pin_step 0.144
set west_x [expr { $core_left }]
set east_x [expr { $core_left + ceil(($partition_width + $::env(VOQ_ROW_GAP)) / $pin_step) * $pin_step }]
set north_y [expr { $core_top - $partition_height }]
set south_y [expr { $core_bottom }]

set spots [list [list $west_x $north_y R0] [list $east_x $north_y R0] \
                [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach name $partitions spot $spots {
  lassign $spot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

set spine_bottom [expr { $south_y + $partition_height }]
set spine_top    $north_y
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set channel_left  [expr { $west_x + $partition_width }]
set channel_right $east_x
set column_left   [expr { $east_x + $partition_width }]
utl::info FLW 951 [format "floorplan: spine %.2f to %.2f um, east column from %.2f um" \
                     $spine_bottom $spine_top $column_left]

# =============================================================================
# Queue tables
# =============================================================================
# Tables stand in back-to-back pairs: the west table of a pair faces its pins
# west (R0), the east one faces them east (MY). The tail tables form a 2 x 2
# block at the west end of the spine, next to the ingress registers. The head
# tables form one row of two pairs at the spine's centre, between the read
# command pins of the west and east partitions. A row blocks half the spine
# height that a 2 x 2 block does, and every crossing wire passes there.
set table_master [$db findMaster fakeregfile_64x64]
set table_width  [expr { [$table_master getWidth] / double($dbu) }]
set table_height [expr { [$table_master getHeight] / double($dbu) }]

set tables [instances_of fakeregfile_64x64]
set tail_tables [lsearch -all -inline -glob $tables *tail*]
set head_tables [lsearch -all -inline -glob $tables *head*]
if { [llength $tail_tables] != 4 || [llength $head_tables] != 4 } {
  utl::error FLW 952 "floorplan: [llength $tail_tables] tail and [llength $head_tables] head tables where 4 of each are placed"
}

# Tables of a pair stand one row apart, since abutting macros count as
# overlapping. The head pairs leave a channel between them for the pins that
# face each other. The clear strip around each table is the rows' macro halo,
# not a placement blockage, because taps and end caps are placed in every row
# and a blockage over rows fails the placement check.
set table_gap  0.270
set pair_width [expr { 2 * $table_width + $table_gap }]
set pin_channel 10.8

proc place_table { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Tail tables
set tail_left   [expr { $core_left + $::env(VOQ_TAIL_OFFSET) }]
set tail_height [expr { 2 * $table_height + $table_gap }]
set tail_bottom [expr { round(($spine_middle - $tail_height / 2) / 0.270) * 0.270 }]
set tail_upper  [expr { $tail_bottom + $table_height + $table_gap }]
set tail_right  [expr { $tail_left + $table_width + $table_gap }]
foreach name $tail_tables spot [list [list $tail_left $tail_upper R0] [list $tail_right $tail_upper MY] \
                                     [list $tail_left $tail_bottom R0] [list $tail_right $tail_bottom MY]] {
  place_table $name {*}$spot
}

# Head tables
set row_width  [expr { 2 * $pair_width + $pin_channel }]
set head_left  [expr { round(($channel_left + $channel_right - $row_width) / 2 / 0.054) * 0.054 }]
set head_bottom [expr { round(($spine_middle - $table_height / 2) / 0.270) * 0.270 }]
set east_pair  [expr { $head_left + $pair_width + $pin_channel }]
foreach name $head_tables x [list $head_left [expr { $head_left + $table_width + $table_gap }] \
                                  $east_pair [expr { $east_pair + $table_width + $table_gap }]] \
        orient {R0 MY R0 MY} {
  place_table $name $x $head_bottom $orient
}

# =============================================================================
# Keep-out
# =============================================================================
# The process monitor and thermal sensor take the northeast corner. No cell is
# placed and nothing is routed below M8 there, and its rows are cut short so
# that no tap or filler lands in it.
set keepout [expr { $::env(VOQ_KEEPOUT) * $dbu }]
set keepout_left   [expr { [$die xMax] - round($keepout) }]
set keepout_bottom [expr { [$die yMax] - round($keepout) }]
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_left $keepout_bottom [$die xMax] [$die yMax]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set sites [expr { ($keepout_left - [lindex $origin 0]) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# =============================================================================
# Pins
# =============================================================================
# Pins alternate between two layers of the edge's direction, each on its own
# track, at an even step along a stretch of the edge.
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

proc place_edge { names edge from to layers } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / max($count - 1, 1) }]
  if { $step < 0.060 } {
    utl::error FLW 953 [format "floorplan: %d pins leave %.3f um each on the %s edge" $count $step $edge]
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth 0.5
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $from + $index * $step }]
    lassign [lindex $layers [expr { $index % [llength $layers] }]] layer pitch offset width
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    switch $edge {
      west  { set location [list [expr { $depth / 2 }] $along] ; set size [list $depth $width] }
      east  { set location [list [expr { [$die xMax] / double($dbu) - $depth / 2 }] $along] ; set size [list $depth $width] }
      south { set location [list $along [expr { $depth / 2 }]] ; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

set horizontal_layers { {M4 0.048 0.012 0.024} {M6 0.064 0.016 0.032} }
set vertical_layers   { {M5 0.048 0.012 0.024} {M3 0.036 0.009 0.018} }

# Ingress ports enter the spine from the west, port 0 northmost, each port's
# bits together in valid, ready, descriptor and cell order.
set ingress {}
foreach port {0 1 2 3} {
  foreach field {valid ready desc cell} {
    lappend ingress {*}[bus_bits "in${port}_${field}*"]
  }
}
place_edge [lreverse $ingress] west [expr { $spine_bottom + 1.0 }] [expr { $spine_top - 1.0 }] $horizontal_layers

# Lanes leave from the east column, lane 0 northmost, below the keep-out.
set lanes {}
foreach lane {0 1 2 3} {
  foreach field {valid ready desc cell} {
    lappend lanes {*}[bus_bits "lane${lane}_${field}*"]
  }
}
set lanes_top [expr { $keepout_bottom / double($dbu) - 2.0 }]
place_edge [lreverse $lanes] east [expr { $core_bottom + 1.0 }] $lanes_top $horizontal_layers

# Clock, reset, ring, test and scan pins sit at the mouth of the channel
# between the south partitions, west to east.
set south {}
foreach pattern {ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_ready ring_out_data* \
                 ring_rst_n ring_clk rst_n clk tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*} {
  lappend south {*}[bus_bits $pattern]
}
place_edge $south south [expr { $channel_left + 0.5 }] [expr { $channel_right - 0.5 }] $vertical_layers

set placed [concat $ingress $lanes $south]
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 954 "floorplan: no edge for [join [lrange $unplaced 0 9] {, }]"
}
utl::info FLW 955 [format "floorplan: %d west, %d east and %d south pins" \
                     [llength $ingress] [llength $lanes] [llength $south]]
