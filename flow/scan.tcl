# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap, after the floorplan
# ----------------------------------------------------------------------------

# Each DFFHQN becomes an SDFHx1 of its flavour under the same name, and each
# clock gate takes scan_en on SE.
proc scan_swap {} {
  set db       [ord::get_db]
  set block    [ord::get_db_block]
  set scan_en  [$block findNet scan_en]
  set swapped  0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF(H|L)QNx[0-9]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge flavour]} {
      set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SE] connect $scan_en
      incr swapped
    } elseif {[string match ICGx* [$master getName]]} {
      set enable [$inst findITerm SE]
      if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
      }
    }
  }

  remove_idle_cells
  global_connect
  puts "Scan: $swapped flops swapped"
}

# Removes tie cells and buffers that drive nothing, as the swap and the
# stitching leave some behind
proc remove_idle_cells {} {
  set block [ord::get_db_block]
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set cell [[$inst getMaster] getName]
      if {![string match TIE* $cell] && ![string match BUF* $cell]} continue
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set again 1
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching, after the first global placement
# ----------------------------------------------------------------------------

# The clock port that reaches a pin through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The one flip-flop that a synchronizer's first stage feeds, through a few
# gates (the second stage's reset), or "" where it feeds more than that
proc second_stage {inst} {
  set found ""
  set pending [list [[$inst findITerm QN] getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set cell [[$load getMaster] getName]
      if {[string match SDF* $cell]} {
        if {$found ne "" && $found ne $load} {
          return ""
        }
        set found $load
      } elseif {[$load isBlock] || $depth >= 3} {
        return ""
      } else {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

# Cuts the units of one domain (a flop, or a synchronizer's two stages) into
# strips of about equal count, south to north. Each strip runs east along its
# lower half and back west along its upper half, so that its chain starts and
# ends near the west edge, where its ports are.
proc strips {units count} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set total 0
  foreach item $keyed {
    incr total [llength [lindex $item 2]]
  }

  # A synchronizer pair that straddles a strip's goal would put the strip one
  # flop over the even share, so no strip but the last takes more than that
  set limit [expr {($total + $count - 1) / $count}]
  set result {}
  set taken 0
  set start 0
  for {set strip 1} {$strip <= $count} {incr strip} {
    set goal [expr {double($total) * $strip / $count}]
    set first $taken
    set end $start
    while {$end < [llength $keyed] && ($strip == $count ||
           ($taken < $goal && $taken - $first + [llength [lindex $keyed $end 2]] <= $limit))} {
      incr taken [llength [lindex $keyed $end 2]]
      incr end
    }
    set piece [lrange $keyed $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $piece] / 2}]
    set lower [lsort -integer -index 0 [lrange $piece 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $piece $half end]]
    set flops {}
    foreach item [concat $lower $upper] {
      lappend flops {*}[lindex $item 2]
    }
    lappend result $flops
  }
  return $result
}

proc scan_stitch {chains hclk_chains max_length} {
  set block   [ord::get_db_block]

  # Flops by clock domain
  set domains [dict create clk {} hclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan flop [$inst getName] takes the falling edge, and no chain has that edge"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which owns no chain"
    }
    dict lappend domains $root $inst
  }

  # Synchronizer pairs go together, first stage then second
  set follows {}
  foreach inst [$block getInsts] {
    if {![regexp {[./]meta(\[[0-9]+\])?\$} [$inst getName]]} continue
    set second [second_stage $inst]
    if {$second eq ""} {
      error "synchronizer stage [$inst getName] feeds more than its second stage"
    }
    dict set follows $inst $second
  }
  set seconds [dict values $follows]

  set core_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain ni $hclk_chains} {
      lappend core_chains $chain
    }
  }

  set report {}
  foreach {domain numbers} [list clk $core_chains hclk $hclk_chains] {
    set units {}
    foreach inst [dict get $domains $domain] {
      if {$inst in $seconds} continue
      if {[dict exists $follows $inst]} {
        lappend units [list $inst [dict get $follows $inst]]
      } else {
        lappend units [list $inst]
      }
    }

    foreach chain $numbers flops [strips $units [llength $numbers]] {
      if {[llength $flops] > $max_length} {
        error "scan chain $chain would hold [llength $flops] flops, over $max_length"
      }
      if {![llength $flops]} {
        error "scan chain $chain has no flops"
      }

      set previous [$block findNet "scan_in\[$chain\]"]
      foreach inst $flops {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The port leaves its tie cell for the last flop's output
      set port [$block findBTerm "scan_out\[$chain\]"]
      $port disconnect
      $port connect $previous

      lappend report [format "%-3d %-5s %5d" $chain $domain [llength $flops]]
    }
  }

  remove_idle_cells
  global_connect
  return $report
}

# Functional case analysis holds scan_en and scan_mode, so repair passes over
# their nets, which reach every scan flop and clock gate. Their trees are
# built to the slew limit with it lifted, and the constraints read again.
proc build_scan_trees {sdc slew_margin} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin
  read_constraints $sdc
}
