# -----------------------------------------------------------------------------
# cts_prepare.tcl : top's clock wire model, macro pins and local gates
# -----------------------------------------------------------------------------
source $::env(VOQ_FLOW_DIR)/common/cts_prepare.tcl
source $::env(VOQ_FLOW_DIR)/torrens_voq/hold_cells.tcl

# =============================================================================
# Local gated clocks
# =============================================================================
# Most of the top's clock gates drive 4 to 13 flops within a few microns. The
# builder gave each of them a root and two branch buffers of BUFx24 (run 15:
# 670 gates, 2,010 buffers), and where such gates sit together, as beside the
# head tables, those buffers made the top's densest routing. These nets are
# left out of the tree, and the gate itself is sized for its load.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set local_gated_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [$output getAvgXY] found x_min y_min
  set x_max $x_min
  set y_max $y_min
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    lassign [$iterm getAvgXY] found x y
    set x_min [expr { min($x_min, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set x_max [expr { max($x_max, $x) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set span [expr { ($x_max - $x_min + $y_max - $y_min) / double($micron) }]
  if { $loads > $::env(VOQ_LOCAL_GATE_LOADS) || $span > $::env(VOQ_LOCAL_GATE_SPAN) } {
    continue
  }
  lappend local_gated_nets [$net getName]
  set gate [expr { $loads <= 8 ? $::env(VOQ_LOCAL_GATE_SMALL) : $::env(VOQ_LOCAL_GATE_LARGE) }]
  $inst swapMaster [[ord::get_db] findMaster $gate]
}
set_cts_config -skip_nets $local_gated_nets
utl::info FLW 956 "cts_prepare: [llength $local_gated_nets] local gated clock nets driven by their gates alone"

# =============================================================================
# Output port buffers
# =============================================================================
# The resizer checks slew at cell pins, not at output ports. The buffer that
# the flow gives each output port is placed by its driver, and where that is
# a partition pin, it drives the whole top wire to the south edge (run 15:
# 1.24 ns at scan_out[3]). A port whose driving cell lies farther from it
# than VOQ_PORT_BUFFER_SPAN gets a second buffer at the pin, so that the long
# wire ends on a cell pin and the global route's repair buffers it.
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster $::env(VOQ_PORT_BUFFER)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  lassign [$driver getAvgXY] found driver_x driver_y
  set span [expr { (abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($micron) }]
  if { $span <= $::env(VOQ_PORT_BUFFER_SPAN) } {
    continue
  }

  # The port's net keeps the port's name, because the Verilog writer joins a
  # net of that name to the port (run 17: 44 loops through these buffers).
  set name [string map {[ _ ] ""} [$bterm getName]]
  $net rename "${name}_core"
  set port_net [odb::dbNet_create $block [$bterm getName]]
  set inst [odb::dbInst_create $block $port_buffer "${name}_pin_buffer"]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm Y] connect $port_net
  [$inst findITerm A] connect $net
  $inst setLocation [expr { max([$core xMin], min([$core xMax] - [$port_buffer getWidth], $pin_x)) }] \
                    [expr { max([$core yMin], min([$core yMax] - [$port_buffer getHeight], $pin_y)) }]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 957 "cts_prepare: $port_buffers output ports buffered at their pins"
