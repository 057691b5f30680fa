# ============================================================================
# macros.tcl : holding-buffer and map SRAMs placed by name
# ============================================================================

# Sourced by floorplan.tcl with the core corners x0 y0 x1 y1 and the notch
# corner xn yn set.

set holds {}
set maps  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_hold_([ab])[./]u_bank_([0-4])[./]u_macro$} $name -> side bank]} {
    dict set holds $side $bank $inst
  } elseif {[regexp {^u_map[./]u_sram_([ab])[./]u_macro$} $name -> side]} {
    dict set maps $side $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
foreach side {a b} {
  if {[llength [dict keys [dict get $holds $side]]] != 5 || ![dict exists $maps $side]} {
    error "the netlist lacks macros of subchannel [string toupper $side]"
  }
}

proc macro_width {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# The origin moves down to a multiple of the M4 pitch, which puts the macro's
# M4 pins on their tracks. It also moves by less than an M5 pitch so that the
# pins stand halfway between two M5 tracks. A via on a track that crossed the
# pins reached into the macro with its M4 enclosure, and met the macro's M4
# supply bars and obstruction beside the pins.
proc put_macro {inst x y orientation} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu   [$tech getDbUnitsPerMicron]
  set pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]

  set m5        [$tech findLayer M5]
  set m5_pitch  [$m5 getPitch]
  set m5_origin [lindex [[$block findTrackGrid $m5] getGridX] 0]
  set pin_width [[$tech findLayer M4] getWidth]
  set left  [expr {int(round($x * $dbu))}]
  set width [[$inst getMaster] getWidth]
  if {$orientation eq "R0"} {
    set centre [expr {$left + $pin_width / 2}]
  } else {
    set centre [expr {$left + $width - $pin_width / 2}]
  }
  set shift [expr {($m5_origin + $m5_pitch / 2 - $centre) % $m5_pitch}]
  if {$shift >= $m5_pitch / 2} {
    set shift [expr {$shift - $m5_pitch}]
  }
  set core [$block getCoreArea]
  if {$left + $shift < [$core xMin]} {
    incr shift $m5_pitch
  } elseif {$left + $width + $shift > [$core xMax]} {
    incr shift -$m5_pitch
  }
  set x [expr {double($left + $shift) / $dbu}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Holding buffers along the north side of the south leg
# ----------------------------------------------------------------------------

# Hold A fills the west half from the core's west edge and hold B the east
# half from its east edge. Banks come in facing pairs, MY then R0 from the
# outer edge, so that both banks' pins face one channel. Pairs stand back to
# back, and bank 4 faces a channel that opens to the lanes in the middle.
set hold_top $yn
set x $x0
foreach bank {0 1 2 3 4} {
  set inst [dict get $holds a $bank]
  set width [macro_width $inst]
  set y [expr {$hold_top - [macro_height $inst]}]
  if {$bank % 2 == 0} {
    put_macro $inst $x $y MY
    set x [expr {$x + $width + $macro_channel}]
  } else {
    put_macro $inst $x $y R0
    set x [expr {$x + $width + $macro_back_gap}]
  }
}

set x $x1
foreach bank {0 1 2 3 4} {
  set inst [dict get $holds b $bank]
  set width [macro_width $inst]
  set y [expr {$hold_top - [macro_height $inst]}]
  if {$bank % 2 == 0} {
    put_macro $inst [expr {$x - $width}] $y R0
    set x [expr {$x - $width - $macro_channel}]
  } else {
    put_macro $inst [expr {$x - $width}] $y MY
    set x [expr {$x - $width - $macro_back_gap}]
  }
}

# ----------------------------------------------------------------------------
# Map SRAMs in the north-west block
# ----------------------------------------------------------------------------

# One facing pair at the north edge, centred in the block, map A to the west
set map_a [dict get $maps a]
set map_b [dict get $maps b]
set middle [expr {($x0 + $xn) / 2.0}]
set half_channel [expr {$macro_channel / 2.0}]
put_macro $map_a [expr {$middle - $half_channel - [macro_width $map_a]}] \
  [expr {$y1 - [macro_height $map_a]}] MY
put_macro $map_b [expr {$middle + $half_channel}] [expr {$y1 - [macro_height $map_b]}] R0

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set halo_x [expr {int(round([lindex $macro_halo 0] * $dbu))}]
set halo_y [expr {int(round([lindex $macro_halo 1] * $dbu))}]
foreach inst [concat [dict values [dict get $holds a]] [dict values [dict get $holds b]] \
  [dict values $maps]] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
