# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database by Vt swaps
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]

proc report_corners { stage } {
  foreach scene [sta::scenes] {
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set hold  [sta::format_time [sta::worst_slack_scene $scene min] 2]
    utl::info FLW 960 [format "eco %-6s %-5s setup WNS %8s  hold WNS %8s" $stage $scene $setup $hold]
  }
  utl::info FLW 961 [format "eco %-6s setup violations %d, hold violations %d" $stage \
                       [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# =============================================================================
# Timing of the routed database
# =============================================================================
read_spef $::env(OBJECTS_DIR)/5_4_eco.spef
report_corners before

set setup_margin $::env(VOQ_ECO_SETUP_MARGIN)
set hold_margin  $::env(VOQ_ECO_HOLD_MARGIN)

# =============================================================================
# Vt swaps
# =============================================================================
# A cell on a path short of its margin takes a neighbouring Vt: the next
# faster one (RVT to LVT, LVT to SLVT) for setup, the next slower one for
# hold. The flavours share one layout, so the wires stay as routed and no new
# routing is needed. A swap is undone when the other check's worst slack
# falls below its margin, or below its value before the swap where that was
# already lower.
array set faster { R L L SL }
array set slower { SL L L R }

proc neighbour_master { name direction } {
  global db faster slower
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt] } {
    return NULL
  }
  if { $direction eq "max" } {
    if { ![info exists faster($vt)] } {
      return NULL
    }
    return [$db findMaster "$stem$faster($vt)"]
  }
  if { ![info exists slower($vt)] } {
    return NULL
  }
  return [$db findMaster "$stem$slower($vt)"]
}

proc eco_worst_slack { direction } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $direction]]
}

# Drivers of each path. They are read before any swap, because a swap
# rebuilds the timing graph under the path objects.
proc path_drivers { direction margin } {
  set paths [find_timing_paths -path_delay $direction -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1]
  set driver_lists {}
  foreach path $paths {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne "" } {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    lappend driver_lists $drivers
  }
  return $driver_lists
}

# Rounds of at most one swap a path, until no path is short or none changes
proc swap_rounds { direction margin other other_margin } {
  set swaps 0
  array set tried {}
  for { set round 1 } { $round <= 20 } { incr round } {
    set driver_lists [path_drivers $direction $margin]
    if { [llength $driver_lists] == 0 } {
      break
    }
    set round_swaps 0
    foreach drivers $driver_lists {
      foreach inst $drivers {
        set name [$inst getName]
        if { [info exists tried($name)] } {
          continue
        }
        set tried($name) 1
        set master [$inst getMaster]
        set target [neighbour_master [$master getName] $direction]
        if { $target == "NULL" } {
          continue
        }
        set floor [expr { min($other_margin, [eco_worst_slack $other]) }]
        $inst swapMaster $target
        if { [eco_worst_slack $other] < $floor } {
          $inst swapMaster $master
          continue
        }
        incr round_swaps
        break
      }
    }
    incr swaps $round_swaps
    utl::info FLW 962 "eco: $direction round $round, [llength $driver_lists] paths short of $margin ps,\
      $round_swaps swaps"
    if { $round_swaps == 0 } {
      break
    }
  }
  return $swaps
}

set setup_swaps [swap_rounds max $setup_margin min $hold_margin]
set hold_swaps  [swap_rounds min $hold_margin max $setup_margin]
set swaps [expr { $setup_swaps + $hold_swaps }]
utl::info FLW 963 "eco: $setup_swaps swaps for setup, $hold_swaps for hold"

# =============================================================================
# Slew
# =============================================================================
# Sign-off reads slews up to 4% above this extraction (partition run 10:
# 320.1 ps at _27003_/A2, 307.1 ps here, against the libraries' 320 ps), so
# the driver of a pin over 95% of the limit takes the next faster Vt.
set_max_transition 304 [current_design]

proc slew_drivers { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
      continue
    }

    # An output port's violation belongs to the cell that drives its net
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 965 "eco: slew pin $name not found"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if { [llength $drivers] == 0 && [sta::max_slew_violation_count] > 0 } {
    utl::error FLW 966 "eco: [sta::max_slew_violation_count] slew violations, none parsed"
  }
  return [lsort -unique $drivers]
}

set slew_swaps 0
foreach inst [slew_drivers] {
  set master [$inst getMaster]
  set target [neighbour_master [$master getName] max]
  if { $target == "NULL" } {
    continue
  }
  set floor [expr { min($hold_margin, [eco_worst_slack min]) }]
  $inst swapMaster $target
  if { [eco_worst_slack min] < $floor } {
    $inst swapMaster $master
    continue
  }
  incr slew_swaps
}
utl::info FLW 964 "eco: $slew_swaps swaps for slew,\
  [sta::max_slew_violation_count] pins left over 304 ps"

# Back to the libraries' limit, since the SDC is written below
set_max_transition 320 [current_design]

# =============================================================================
# Timing after the swaps
# =============================================================================
report_corners after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
