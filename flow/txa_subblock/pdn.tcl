# ============================================================================
# pdn.tcl : partition power grid, M1 to M6
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The M6 straps are the partition's supply pins, which the top reaches from
# its M9 straps by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
source [file join [file dirname [info script]] straps.tcl]
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::m5_strap_pitch -offset $::m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- tone-grid SRAMs
# Their supply stripes run on M4 across the whole macro and meet the M5
# straps that cross over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}
