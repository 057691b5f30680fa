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

# ----------------------------------------------------------------------------
# Rail taps
# ----------------------------------------------------------------------------

# pdngen stacks vias from each M2 rail up to every M5 strap that it crosses,
# and the M4 pads of these stacks, one in every second row of a strap column,
# left global routing short of horizontal tracks there. A rail keeps its
# stack at every second strap of its net only, staggered from rail to rail.
# add_pdn_connect cannot skip a crossing, so the other stacks and their M3
# fill are deleted after pdngen.
set block [ord::get_db_block]
set rail_pitch [expr {2 * $row_height}]

# Holding-buffer rows keep every stack. The rails in the channels between
# the buffers reach few straps, since the core straps stop at the keep-outs,
# and with every second stack there the static drop grew by a third.
lassign $macro_halo halo_x halo_y
set buffer_rows {}
foreach side {a b} {
  set boxes [lmap inst [dict values [dict get $holds $side]] {$inst getBBox}]
  lappend buffer_rows [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $halo_x * $dbu}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $halo_y * $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $halo_x * $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo_y * $dbu}]]
}

foreach net_name {VDD VSS} {
  set stacks [dict create]
  set fills  [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M2 M3 M4}} {
          set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          dict set stacks $centre $bottom $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend fills [expr {([$box xMin] + [$box xMax]) / 2}] $box
      }
    }
  }

  # Stacks from a rail to a strap, less the macro straps' M4 to M5 vias
  set rail_stacks [dict filter $stacks script {centre vias} {
    expr {[dict size $vias] == 3}
  }]
  if {[dict size $rail_stacks] == 0} {
    error "pdn: no via stack from an M2 rail of $net_name to $m5"
  }
  set first_x [tcl::mathfunc::min {*}[lmap centre [dict keys $rail_stacks] {lindex $centre 0}]]
  set first_y [tcl::mathfunc::min {*}[lmap centre [dict keys $rail_stacks] {lindex $centre 1}]]

  set deleted 0
  dict for {centre vias} $rail_stacks {
    lassign $centre x y
    set strap [expr {round(double($x - $first_x) / $dbu / $m5_pitch)}]
    set rail  [expr {round(double($y - $first_y) / $dbu / $rail_pitch)}]
    set in_buffer_row 0
    foreach buffer_row $buffer_rows {
      lassign $buffer_row row_x0 row_y0 row_x1 row_y1
      if {$x >= $row_x0 && $x <= $row_x1 && $y >= $row_y0 && $y <= $row_y1} {
        set in_buffer_row 1
      }
    }
    if {$in_buffer_row || ($strap + $rail) % $rail_tap_step == 0} continue
    set fill {}
    set others {}
    if {[dict exists $fills $x]} {
      foreach box [dict get $fills $x] {
        if {[$box yMin] <= $y && [$box yMax] >= $y} {
          lappend fill $box
        } else {
          lappend others $box
        }
      }
      dict set fills $x $others
    }
    if {[llength $fill] != 1} {
      error "pdn: the $net_name stack at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) has\
        [llength $fill] M3 fills, 1 expected"
    }
    foreach box [concat [dict values $vias] $fill] {
      odb::dbSBox_destroy $box
    }
    incr deleted
  }
  puts "Rail taps: $net_name keeps [expr {[dict size $rail_stacks] - $deleted}] of [dict size $rail_stacks] stacks"
}
