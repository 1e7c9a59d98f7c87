# -----------------------------------------------------------------------------
# frozen_outline.tcl : the outline fixed at RTL freeze
# -----------------------------------------------------------------------------
# Until the RTL froze, each level's floorplan took the core that it derived
# from the netlist. At the freeze that core was written into the level's
# config.mk as VOQ_FROZEN_CORE, and from then on the floorplan keeps it. The
# derivation still runs, and a netlist whose derived core area lies more than
# VOQ_FROZEN_TOLERANCE away from the frozen one stops the floorplan: the
# netlist no longer fits the outline that the top and the partition were
# planned on.
proc voq_frozen_outline { level derived_width derived_height } {
  if { ![info exists ::env(VOQ_FROZEN_CORE)] || [string trim $::env(VOQ_FROZEN_CORE)] eq "" } {
    utl::info FLW 960 [format "%s outline: no frozen core, the derived %.3f x %.3f um stands" \
                         $level $derived_width $derived_height]
    return [list $derived_width $derived_height]
  }
  set frozen $::env(VOQ_FROZEN_CORE)
  if { [llength $frozen] != 2 || ![string is double -strict [lindex $frozen 0]] \
         || ![string is double -strict [lindex $frozen 1]] } {
    utl::error FLW 961 "$level outline: VOQ_FROZEN_CORE '$frozen' is not a width and a height in um"
  }
  lassign $frozen frozen_width frozen_height
  set tolerance $::env(VOQ_FROZEN_TOLERANCE)
  set ratio [expr { ($derived_width * $derived_height) / ($frozen_width * $frozen_height) }]
  if { abs($ratio - 1.0) > $tolerance } {
    utl::error FLW 962 [format "%s outline: the netlist derives a core of %.3f x %.3f um, %.1f%% of the frozen %.3f x %.3f um (tolerance %.1f%%)" \
                          $level $derived_width $derived_height [expr { 100.0 * $ratio }] \
                          $frozen_width $frozen_height [expr { 100.0 * $tolerance }]]
  }
  utl::info FLW 963 [format "%s outline: frozen core %.3f x %.3f um kept, the derived %.3f x %.3f um is %.1f%% of its area" \
                       $level $frozen_width $frozen_height $derived_width $derived_height [expr { 100.0 * $ratio }]]
  return [list $frozen_width $frozen_height]
}
