# ============================================================================
# routes.tcl : router calls and their markers, for routing and ECO
# ============================================================================

# Markers in a router report, as a list of the rule and the layer of each.
# A notch pin's end meets the die's outline, and the router takes the notch
# for an obstruction that overlaps the outline by one database unit, so each
# of those pins has a short; those markers are counted apart. Routing with
# the notch as an obstruction of zero spacing cleared them, but let signal
# wires run up to the notch edge, where sign-off found 24 spacing faults.
proc read_markers {file} {
  if {![file exists $file]} {
    error "the router wrote no marker report"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  set outline {}
  foreach {all rule sources} [regexp -all -inline -line {^\s*violation type: (.*)\n\s*srcs: (.*)} $text] {
    if {[string trim $rule] eq "Short" && [regexp {^net:(sch_[ab]_\S+) obstruction:$} [string trim $sources]]} {
      lappend outline $rule
    } else {
      lappend markers $rule
    }
  }
  set counted [regexp -all -line {^\s*violation type:} $text]
  if {$counted != [llength $markers] + [llength $outline]} {
    error "$file holds $counted markers, of which [expr {[llength $markers] + [llength $outline]}] were read"
  }
  return [list $markers $outline]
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
    lassign [read_markers $report] markers outline
    puts "Routes: call $call leaves [llength $markers] markers, and [llength $outline] at notch pins"
    if {[llength $markers] == 0} break
  }
  return $markers
}
