# -----------------------------------------------------------------------------
# global_route.tcl : capacity and repair settings of the top's global route
# -----------------------------------------------------------------------------
# The partitions block M1 to M6 over their area, so every east-west signal of
# the top runs in the spine or the east column, on M2, M4 and M6 alone. With
# the platform's derating of 0.25 on every layer, run 12's global route still
# had 4,544 overflowing tiles after 5 extra iterations, 90% of them
# horizontal and most within 40 um of the spine's centre. M2 and M3, which
# carry the cells' pin access, keep 0.25, and M4 to M7 are derated by 0.05.
# At 0.10, run 21's route still had 6 overflowing gcells in the spine's
# centre after 30 extra iterations, and every reroute of the repairs after
# it then scanned the whole grid again. At 0.05 its route cleared after 16.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# The repair after the global route takes slew to 80% of the limit, because
# routed wires ran longer than their global routes (run 17: 197 pins over
# 320 ps at SS after the ECO). Placement keeps the stock margin.
set ::env(SLEW_MARGIN) 20

# Clock nets are routed on M4 to M7. In routed run 17, 36 clock pins were
# over the 60 ps clock slew limit at TT (up to 113.5 ps), on leaf nets routed
# largely on M2 and M3 (clknet_leaf_189_clk_regs: 74.7 of its 93.9 um on
# M2), while the tree was sized for M5.
set_routing_layers -clock M4-M7

source $::env(VOQ_FLOW_DIR)/torrens_voq/hold_cells.tcl

# =============================================================================
# Incremental routes with overflow left
# =============================================================================
# The stock stage calls global_route -start_incremental and -end_incremental
# without -allow_congestion, so the first -end_incremental after a route
# that left overflow stops with GRT-0116 (seen in a trial on the partition's
# tree database) and no database is written. Those calls keep overflow
# allowed here. The detailed route still starts from overflow only when
# asked to (top.mk).
if { [info commands ::voq_stock_global_route] eq "" } {
  rename ::global_route ::voq_stock_global_route
  proc ::global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      lappend args -allow_congestion
    }
    ::voq_stock_global_route {*}$args
  }
}

# =============================================================================
# Partition areas
# =============================================================================
# The routed partition's abstract blocks only its own shapes, and run 14's
# global route took the gaps between them: 37 of the 42 tiles still
# overflowing after 15 extra iterations lay up to 11 um inside a partition,
# on tiles with no capacity left. M2 to M6 are blocked over each partition
# but the strip along its pin edge, as deep as its margin below the first
# row (1.08 um), where only its pins lie.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set pin_strip [expr { round(1.08 * $dbu) }]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "voq_partition" } {
    continue
  }
  set box [$inst getBBox]
  set x_low  [$box xMin]
  set y_low  [$box yMin]
  set x_high [$box xMax]
  set y_high [$box yMax]

  # The pin edge is the one nearest the pins' shapes.
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_y [[$iterm getBBox] yMin]
      break
    }
  }
  if { $pin_y eq "" } {
    utl::error FLW 970 "global route: [$inst getName] has no signal pin"
  }
  if { $pin_y - $y_low < $y_high - $pin_y } {
    set y_low [expr { $y_low + $pin_strip }]
  } else {
    set y_high [expr { $y_high - $pin_strip }]
  }

  foreach layer_name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
  }
  utl::info FLW 971 [format "global route: M2 to M6 blocked over %s from y %.3f to %.3f um" \
                       [$inst getName] [expr { double($y_low) / $dbu }] [expr { double($y_high) / $dbu }]]
}
