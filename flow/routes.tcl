# ============================================================================
# routes.tcl : router calls and their markers, for routing and ECO
# ============================================================================

# Markers in a router report, as a list of the rule of each. Every marker
# counts, those at the notch pins too, which the keep-outs of pins.tcl clear.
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

# The router stops a call once its count no longer falls, and a further
# call goes on from the wires that it left. Returns the markers left.
proc route_until_clean {report} {
  global signal_layers route_end_iterations route_time_limit route_calls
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
  return $markers
}
