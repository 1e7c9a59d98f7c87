# -----------------------------------------------------------------------------
# pdn.tcl : top grid from M1 rails to the M9 bump mesh
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# Rails and M5/M6 straps as in the partition, M7 straps where the top's own
# cells stand, and an M8/M9 mesh over the whole die that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 2.0

# M9 straps are centred 2.5 um off the 5 um grid of the bump centres, so that
# every 16 um pad covers two straps of each supply.
set block [ord::get_db_block]
set core_left [expr { [[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) }]
set m9_offset [expr { fmod(2.5 - $core_left + 10.0, 10.0) }]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M5 put cuts closer than the rules allow, so every
# connection from M6 up gets a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Partitions
# =============================================================================
# A partition's supply pins are its M7 straps, which the M8 mesh crosses.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells voq_partition \
  -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.08 0.08}

# =============================================================================
# Queue tables
# =============================================================================
# A grid of connects alone leaves the core straps over the register files,
# and only one or two M5 straps a net then land on their M4 supply stripes.
# Each register file gets its own straps instead, which replace the core's M5
# to M7 over it and its halo and join the core at the M8 straps. The halo
# stays clear of M5 to M7, so that the pins on the M4 edge keep their access.
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid table -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 1.300
add_pdn_stripe  -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0.600
add_pdn_stripe  -grid table -layer M7 -width 0.288 -spacing 0.800 -pitch 2.176 -offset 1.000
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid table -layers {M7 M8} -cut_pitch {0.08 0.08}
