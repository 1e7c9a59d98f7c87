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

# M7 straps stand every 5.4 um, the pitch of M5 and M6. With M7 and its vias at
# half their resistance, run 17's worst drop fell by 0.9 mV, and the top's
# signals use 7% of M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# The M8/M9 mesh carried two thirds of run 17's worst drop (23 mV on VSS):
# with its resistance halved, that drop fell to 15.4 mV. The straps are as
# dense as the rules allow (1.5 um wide, the 1.0 um spacing of wide M8 and
# M9), which nearly doubles the metal of each supply.
add_pdn_stripe -grid core -layer M8 -width 1.500 -spacing 1.000 -pitch 5.0 -offset 2.0

# The first strap of a pair is VSS. VSS straps are centred 3.75 um and VDD
# straps 1.25 um off the 5 um grid of the bump centres, so that every 16 um
# pad covers three straps of its supply.
set block [ord::get_db_block]
set core_left [expr { [[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) }]
set m9_offset [expr { fmod(3.75 - $core_left + 5.0, 5.0) }]
add_pdn_stripe -grid core -layer M9 -width 1.500 -spacing 1.000 -pitch 5.0 -offset $m9_offset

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
