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

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no edge"
  }
}
