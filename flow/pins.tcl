# ============================================================================
# pins.tcl : ports on the west, south and notch edges by interface
# ============================================================================

# Sourced by floorplan.tcl with the die corners 0 0 die_x1 die_y1 and the
# notch corner die_xn die_yn set.

# Ports whose names match one of the patterns, in bus order
proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# The track of a layer nearest to a position along the edge, in um. Pins
# between tracks leave the router a marker at each pin.
proc on_track {layer axis position} {
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set grid  [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  set track [expr {round(($position * $dbu - $origin) / double($step))}]
  expr {double($origin + $track * $step) / $dbu}
}

# Spreads the ports evenly over one edge, alternating between two layers.
# An edge along y stands at x = at, one along x at y = at, and inward is +1
# where the die lies above or east of the edge, -1 where it lies below or west.
# Each pin reaches pin_depth into the die and stands on a track of its layer,
# as wide as the layer's minimum unless widths gives it another.
proc spread {names layers axis at inward from to {widths {}}} {
  global pin_depth
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set centre [expr {$at + $inward * $pin_depth / 2.0}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  set taken {}
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer $axis [expr {$from + ($index + 0.5) * $step}]]
    if {[dict exists $taken $layer $position]} {
      error "ports [dict get $taken $layer $position] and $name share a track of $layer"
    }
    dict set taken $layer $position $name
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    if {[dict exists $widths $layer]} {
      set width [dict get $widths $layer]
    }
    if {$axis eq "y"} {
      place_pin -pin_name $name -layer $layer -location [list $centre $position] \
        -pin_size [list $pin_depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $centre] \
        -pin_size [list $width $pin_depth]
    }
    incr index
  }
}

# Rectangles of a box less the cuts, in dbu
proc box_less {box cuts} {
  set pieces [list $box]
  foreach cut $cuts {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1 || $cut_y1 <= $y0 || $cut_y0 >= $y1} {
        lappend kept $piece
        continue
      }
      set middle_x0 [expr {max($x0, $cut_x0)}]
      set middle_x1 [expr {min($x1, $cut_x1)}]
      if {$cut_x0 > $x0} { lappend kept [list $x0 $y0 $cut_x0 $y1] }
      if {$cut_x1 < $x1} { lappend kept [list $cut_x1 $y0 $x1 $y1] }
      if {$cut_y0 > $y0} { lappend kept [list $middle_x0 $y0 $middle_x1 $cut_y0] }
      if {$cut_y1 < $y1} { lappend kept [list $middle_x0 $cut_y1 $middle_x1 $y1] }
    }
    set pieces $kept
  }
  return $pieces
}

# ----------------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------------

# Responses leave nearest the lanes, the AHB slave sits at the north end.
# The ports of each clk scan chain stand beside the strip of flops that it
# stitches, south to north in chain order; those of the hclk chain stand
# with the AHB slave.
set data_side [concat [ports_of {fe_rsp_*}] [ports_of {fe_req_*}]]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $scan_hclk_chains} {
    lappend core_chains $chain
  }
}
set west {}
set index 0
foreach name $data_side {
  foreach chain $core_chains {
    set slot [expr {int(([lsearch $core_chains $chain] + 0.5) * [llength $data_side] / [llength $core_chains])}]
    if {$slot == $index} {
      lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  lappend west $name
  incr index
}
lappend west {*}[ports_of {clk rst_n hclk hresetn scan_en scan_mode}]
foreach chain $scan_hclk_chains {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west {*}[ports_of {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}]
spread $west $pin_layers_west y 0 1 $pin_corner_gap [expr {$die_y1 - $pin_corner_gap}]

# ----------------------------------------------------------------------------
# South edge, data path A to the west and B to the east
# ----------------------------------------------------------------------------

set die_middle [expr {$die_x1 / 2.0}]
spread [ports_of {dpa_*}] $pin_layers_south x 0 1 $pin_corner_gap [expr {$die_middle - $pin_corner_gap}]
spread [ports_of {dpb_*}] $pin_layers_south x 0 1 [expr {$die_middle + $pin_corner_gap}] \
  [expr {$die_x1 - $pin_corner_gap}]

# ----------------------------------------------------------------------------
# Notch edges, scheduler A upright and B across
# ----------------------------------------------------------------------------

# The router takes the notch beyond these edges for an obstruction. A pin of
# minimum width ends there in an end of line, which wants spacing from it,
# so these pins take the layer's next legal width, whose end is no end of line.
spread [ports_of {sch_a_*}] $pin_layers_west y $die_xn -1 [expr {$die_yn + $pin_corner_gap}] \
  [expr {$die_y1 - $pin_corner_gap}] $notch_pin_widths
spread [ports_of {sch_b_*}] $pin_layers_south x $die_yn -1 [expr {$die_xn + $pin_corner_gap}] \
  [expr {$die_x1 - $pin_corner_gap}] $notch_pin_widths

# Each notch pin's layer is cleared of the die's notch obstruction in front
# of the pin, as deep and as far to each side as the layer's spacing between
# the pin and the notch, because the router takes a pin end that abuts the
# obstruction for a short. Other metal keeps that spacing from both.
set keepouts {}
foreach bterm [$block getBTerms] {
  if {![string match sch_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend keepouts [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
    }
  }
}
set cleared 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} continue
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![dict exists $keepouts [$layer getName]]} continue
  set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set notch_width [expr {min([$box getDX], [$box getDY])}]
  set cuts {}
  foreach pin [dict get $keepouts [$layer getName]] {
    lassign $pin x0 y0 x1 y1 width
    set space [$layer getSpacing $notch_width $width]
    lappend cuts [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
  set pieces [box_less $notch $cuts]
  if {$pieces eq [list $notch]} continue
  odb::dbObstruction_destroy $obstruction
  foreach piece $pieces {
    [odb::dbObstruction_create $block $layer {*}$piece] setIsSystemReserved 1
  }
  incr cleared
}
puts "Pins: notch obstructions cleared in front of [llength [ports_of {sch_*}]] pins on $cleared layers"

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no edge"
  }
}
