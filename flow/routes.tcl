# ============================================================================
# routes.tcl : router calls and their markers, for routing and ECO
# ============================================================================

# Markers in a router report, as a list of the rule and the layer of each
proc read_markers {file} {
  if {![file exists $file]} {
    error "the router wrote no marker report"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all rule sources} [regexp -all -inline -line {^\s*violation type: (.*)\n\s*srcs: (.*)} $text] {
    lappend markers $rule
  }
  set counted [regexp -all -line {^\s*violation type:} $text]
  if {$counted != [llength $markers]} {
    error "$file holds $counted markers, of which [llength $markers] were read"
  }
  return $markers
}

# The router takes the notch, outside the L-shaped outline, for an
# obstruction that wants spacing, so every pin on the notch edges met it. While
# it routes, the die is the bounding box and the notch an obstruction on every
# routing layer that wants none, as the scheduler's wiring across those edges
# keeps its own spacing. Returns what restore_outline needs.
proc notch_as_obstruction {} {
  set block [ord::get_db_block]
  set outline [$block getDieAreaPolygon]
  set box [$block getDieArea]
  set x_max [$box xMax]
  set y_max [$box yMax]
  set x_notch $x_max
  set y_notch $y_max
  foreach point [$outline getPoints] {
    lassign $point x y
    if {$y == $y_max && $x < $x_max && $x > [$box xMin]} {
      set x_notch $x
    }
    if {$x == $x_max && $y < $y_max && $y > [$box yMin]} {
      set y_notch $y
    }
  }
  if {$x_notch == $x_max || $y_notch == $y_max} {
    error "the outline has no notch at its north-east corner"
  }
  $block setDieArea [odb::Rect x [$box xMin] [$box yMin] $x_max $y_max]
  set obstructions {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set obstruction [odb::dbObstruction_create $block $layer $x_notch $y_notch $x_max $y_max]
    $obstruction setMinSpacing 0
    lappend obstructions $obstruction
  }
  return [list $outline $obstructions]
}

proc restore_outline {saved} {
  lassign $saved outline obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  [ord::get_db_block] setDieArea $outline
}

# The router stops a call once its count no longer falls, and a further
# call goes on from the wires that it left. Returns the markers left.
proc route_until_clean {report} {
  global signal_layers route_end_iterations route_time_limit route_calls
  set saved [notch_as_obstruction]
  for {set call 1} {$call <= $route_calls} {incr call} {
    file delete $report
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] \
      -droute_end_iter $route_end_iterations -droute_time_limit $route_time_limit \
      -output_drc $report -verbose 1
    set markers [read_markers $report]
    puts "Routes: call $call leaves [llength $markers] markers"
    if {[llength $markers] == 0} break
  }
  restore_outline $saved
  return $markers
}
