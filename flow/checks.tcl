# ============================================================================
# checks.tcl : stops the flow on loose constraints, macros and supplies
# ============================================================================

# Reads an SDC file and stops where a name in it matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]

  # The fast corner's RVT library lacks some arcs of the slow one (STA-1122),
  # which a read with the tree built reports first; that is no fault of
  # the constraints
  set misses [lsearch -all -inline -not $misses {*STA-1122*}]
  if {[llength $misses]} {
    error "constraints in $file match nothing:\n[join $misses \n]"
  }
}

# Every endpoint timed, every input and output delayed, no loop or stray clock
proc check_constraints {{after_tree 0}} {
  with_output_to_variable found { check_setup -verbose }
  if {$after_tree} {
    set found [drop_idle_inputs $found]
  }
  if {[string trim $found] ne ""} {
    error "check_setup:\n$found"
  }
}

# Once an input delay counts from a register's clock pin, an input port
# that drives nothing is listed as an unconstrained endpoint. Such ports are
# taken off the list, and any other name stays on it.
proc drop_idle_inputs {text} {
  set block [ord::get_db_block]
  set kept {}
  set names {}
  set header ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      set header $line
      continue
    }
    if {$header ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set port [$block findBTerm $name]
      if {$port eq "NULL" || [$port getIoType] ne "INPUT" ||
          [llength [[$port getNet] getITerms]] > 0} {
        lappend names $line
      }
      continue
    }
    if {[llength $names]} {
      lappend kept "Warning: There are [llength $names] unconstrained endpoints." {*}$names
    }
    set header ""
    set names {}
    lappend kept $line
  }
  if {[llength $names]} {
    lappend kept "Warning: There are [llength $names] unconstrained endpoints." {*}$names
  }
  return [join $kept \n]
}

# Every macro placed inside the L-shaped core, on the grid, apart from the
# others; the notch is a box in microns
proc check_macros {notch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $notch { expr {int(round($value * $dbu))} }] nx0 ny0 nx1 ny1
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value [lrange $corners 0 1] {
      if {$value % $grid} {
        error "macro $name lies off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMax] > $nx0 && [$box yMax] > $ny0} {
      error "macro $name lies in the notch"
    }
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] &&
          [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
        error "macro $name stands on row [$row getName]"
      }
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {$x0 < [lindex $corners 2] && $x1 > [lindex $corners 0] &&
          $y0 < [lindex $corners 3] && $y1 > [lindex $corners 1]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# Every supply pin on its net, and each net's grid in one piece
proc check_supplies {{floorplanning 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
