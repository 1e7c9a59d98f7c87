# -----------------------------------------------------------------------------
# block_views.tcl : one-corner Liberty, LEF and SDC views of a block
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set design   $::env(VIEW_DESIGN)
set corner   $::env(VIEW_CORNER)
set output   $::env(VIEW_DIR)
set mode     [expr { [info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "" }]

# =============================================================================
# Libraries of the corner
# =============================================================================
# Only one corner is loaded, because with several the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_${release}.lib*]
  }
}

# Macros and hardened blocks of the corner. The SRAMs have a typical view
# only, which stands for every corner.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

read_db $::env(VIEW_ODB)

# =============================================================================
# Constraints and parasitics
# =============================================================================
# write_timing_model adds the clock port's driving cell to every arc, about
# 25 ps, which makes hold at the top look better than flat timing. For the
# Liberty views the constraints are therefore read with the driving cell kept
# off clk. A mode's SDC is written as the mode states it.
if { $mode eq "" } {
  rename set_driving_cell set_driving_cell_on_ports
  proc set_driving_cell { args } {
    set ports {}
    foreach port [lindex $args end] {
      if { [get_name $port] ne "clk" } {
        lappend ports $port
      }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built [expr { $::env(VIEW_STAGE) ne "place" }]
read_sdc $::env(VIEW_SDC)

source $platform/setRC.tcl
if { $::env(VIEW_STAGE) eq "place" } {
  # The placed block has no clock tree yet. Its clock wires get no
  # resistance or capacitance, so registers on the ungated clock are clocked
  # at the clk pin as with an ideal clock, rather than through one unbuffered
  # 3,000-pin net. Registers behind clock gates keep the gates' delay.
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
} elseif { $mode ne "" } {
  # A mode's SDC is written from the parasitics of the slow view's session,
  # so that its port delays follow the routed clock arrivals.
  set_propagated_clock [all_clocks]
  read_spef $output/${design}_slow.spef
} else {
  # The routed block is extracted with the platform's rules. The timer
  # sees extracted parasitics only once they are read back as SPEF: views
  # written straight after extraction had no wire in any arc (28,949 drivers
  # unannotated, clk to ret1_cell[32] 286 ps against 437 ps with the SPEF).
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output/${design}_$corner.spef
  read_spef $output/${design}_$corner.spef

  # Every driver with a load must have its wire. The placed view is left out,
  # because its clock nets are ideal on purpose.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
    error "block_views: report_parasitic_annotation gave no count"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if { ![regexp {^ +(\S+)$} $line -> name] } {
      continue
    }
    if { [string first / $name] < 0 } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend unannotated $name
    }
  }
  if { [llength $unannotated] > 0 } {
    error "block_views: [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }
  puts "block_views: $listed drivers without parasitics, none of them loaded"
}

# =============================================================================
# Views
# =============================================================================
if { $mode ne "" } {
  write_sdc -no_timestamp $output/${design}_$mode.sdc
  exit
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $output/${design}_$corner.lib

# The model's setup and hold at a pin are scalars and have no transition
# limit, so the top neither sees nor repairs a slow edge at a block pin (run
# 17: the write bus reached g_partition[3] unbuffered, 819 ps from the write
# queue's inverter to the partition's input buffer, and flat setup missed by
# 59.0 ps). The library gets the cells' own default limit of 320 ps.
set file [open $output/${design}_$corner.lib r]
set model [read $file]
close $file
if { [regsub {(\n *time_unit *: *"1ps";\n)} $model "\\1  default_max_transition : 320;\n" model] != 1 } {
  error "block_views: no time unit of 1ps in the model of $corner"
}
set file [open $output/${design}_$corner.lib w]
puts -nonewline $file $model
close $file

# The placed block has no signal wires yet, so every layer that it uses is
# blocked over its whole area.
if { $corner eq "slow" && $::env(VIEW_STAGE) eq "place" } {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
} elseif { $corner eq "slow" } {
  write_abstract_lef $output/$design.lef
}
