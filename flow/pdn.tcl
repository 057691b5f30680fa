# ============================================================================
# pdn.tcl : rails, M5/M6 and M8/M9 meshes and macro straps
# ============================================================================

add_global_connection -net VDD -pin_pattern "^$power_pin\$" -power
add_global_connection -net VSS -pin_pattern "^$ground_pin\$" -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

lassign $mesh_low  m5 m5_width m5_pitch m6 m6_width m6_pitch
lassign $mesh_high m8 m8_width m8_pitch m9 m9_width m9_pitch
lassign $mesh_join m7 m7_width m7_pitch

define_pdn_grid -name core -voltage_domains CORE -pins $m9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $m5 -width $m5_width -pitch $m5_pitch -offset 0.300 \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}]
add_pdn_stripe -grid core -layer $m6 -width $m6_width -pitch $m6_pitch -offset 0.513 \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}]
add_pdn_stripe -grid core -layer $m7 -width $m7_width -pitch $m7_pitch -offset 2.0 \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}]
add_pdn_stripe -grid core -layer $m8 -width $m8_width -pitch $m8_pitch -offset 4.0 \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}]
# The first M9 strap lies a quarter strap pitch west of the first bump, so
# that every pad of the bump array lies midway between a strap of each rail
set m9_offset [expr {[lindex $bump_array 2] - $m9_pitch / 4.0 - $core_margin}]
add_pdn_stripe -grid core -layer $m9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $m5]
add_pdn_connect -grid core -layers [list $m5 $m6]
# The stock vias from M6 up stand closer than the kit's V6 and V8 spacing
add_pdn_connect -grid core -layers [list $m6 $m7] -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers [list $m7 $m8] -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers [list $m8 $m9] -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps across each macro pick up its M4 supply bars. The core's M5
# straps stop at the keep-out, since one that ran up to a micron outside a
# macro's pins left the router markers at the pins that it could not clear.
lassign $macro_strap strap_layer strap_width strap_pitch
lassign $macro_halo halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset 0.5 -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]
add_pdn_connect -grid macros -layers [list $strap_layer $m6]

pdngen
