# ============================================================================
# scan_leaf.tcl : scan chains stitched again by clock-tree leaf
# ============================================================================

# Scan-in pins reached from a net, through buffers only. The buffers met on
# the way are kept in ::shift_buffers.
proc shift_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $cell]} {
        lappend ::shift_buffers [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The flops of one chain, from its scan-in port to its scan-out port
proc chain_flops {chain max_length} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [shift_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "scan chain $chain forks after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    if {[llength $flops] > $max_length} {
      error "scan chain $chain runs past $max_length flops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# The pin that takes a chain's last output towards its scan-out port: the
# port itself or the input of the buffers in front of it
proc chain_tail {chain last} {
  set block [ord::get_db_block]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  set end [[$last findITerm QN] getNet]
  while {$net ne $end} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan chain $chain does not end on [$last getName]"
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# Groups of flops cut into strips of equal count, south to north, each
# running east along its lower half and back west along its upper half. A
# group is a list of x, y and its units; the group at a strip's edge is
# split between the two strips, between units.
proc group_strips {groups count} {
  set pending [lsort -real -index 1 $groups]
  set total 0
  foreach group $pending {
    foreach unit [lindex $group 2] {
      incr total [llength $unit]
    }
  }

  set result {}
  set taken 0
  for {set strip 1} {$strip <= $count} {incr strip} {
    set goal [expr {int(round(double($total) * $strip / $count))}]
    set piece {}
    while {[llength $pending] && $taken < $goal} {
      lassign [lindex $pending 0] x y units
      set part {}
      while {[llength $units] && $taken < $goal} {
        set units [lassign $units unit]
        lappend part $unit
        incr taken [llength $unit]
      }
      lappend piece [list $x $y $part]
      if {[llength $units]} {
        lset pending 0 [list $x $y $units]
      } else {
        set pending [lrange $pending 1 end]
      }
    }
    set half [expr {[llength $piece] / 2}]
    set lower [lsort -real -index 0 [lrange $piece 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 0 [lrange $piece $half end]]
    lappend result [concat $lower $upper]
  }
  return $result
}

# The units of one group, nearest first from a point, which moves along
proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $units]} {incr index} {
      lassign [[lindex $units $index 0] getLocation] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [[lindex $unit end] getLocation] x y
  }
  return [list $order $x $y]
}

# The chains of each clock domain are cut again from whole clock-tree
# leaves, so that the shift path crosses from one leaf to another only at
# the end of a leaf's flops, where the skew between leaves needs hold
# buffers. The leaves are laid in strips as at placement, and a
# synchronizer's two stages stay side by side.
proc scan_restitch {chains hclk_chains max_length} {
  set block [ord::get_db_block]
  set ::shift_buffers {}
  set report {}

  # Present chains, their ends and their flops by domain
  set heads {}
  set tails {}
  set domains [dict create clk {} hclk {}]
  set numbers [dict create clk {} hclk {}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $chain $max_length]
    if {![llength $flops]} {
      error "scan chain $chain has no flops"
    }
    dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
    dict set tails $chain [chain_tail $chain [lindex $flops end]]
    set domain [expr {$chain in $hclk_chains ? "hclk" : "clk"}]
    dict lappend domains $domain {*}$flops
    dict lappend numbers $domain $chain
  }

  set total 0
  foreach domain {clk hclk} {
    set flops [dict get $domains $domain]
    # Units, a synchronizer's stages together, grouped by leaf net
    set follows [dict create]
    set seconds [dict create]
    foreach inst $flops {
      if {![regexp {[./]meta(\[[0-9]+\])?\$} [$inst getName]]} continue
      set second [second_stage $inst]
      if {$second eq "" || $second ni $flops} {
        error "synchronizer stage [$inst getName] has no second stage in its chains"
      }
      dict set follows $inst $second
      dict set seconds $second 1
    }
    set groups [dict create]
    foreach inst $flops {
      if {[dict exists $seconds $inst]} continue
      set unit [list $inst]
      if {[dict exists $follows $inst]} {
        lappend unit [dict get $follows $inst]
      }
      dict lappend groups [[$inst findITerm CLK] getNet] $unit
    }

    set keyed {}
    dict for {leaf units} $groups {
      set sum_x 0
      set sum_y 0
      foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $units]
      lappend keyed [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}] $units]
    }

    # Each strip is one chain, which starts and ends on the west side
    set chain_numbers [lsort -integer [dict get $numbers $domain]]
    foreach chain $chain_numbers strip [group_strips $keyed [llength $chain_numbers]] {
      set order {}
      lassign [lindex $strip 0] x y
      foreach group $strip {
        lassign [nearest_order [lindex $group 2] $x $y] part x y
        foreach unit $part {
          lappend order {*}$unit
        }
      }
      if {[llength $order] > $max_length} {
        error "scan chain $chain would hold [llength $order] flops, over $max_length"
      }
      if {![llength $order]} {
        error "scan chain $chain has no flops"
      }

      set previous [dict get $heads $chain]
      foreach inst $order {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set tail [dict get $tails $chain]
      $tail disconnect
      $tail connect $previous
      incr total [llength $order]
      set leaves [llength [lsort -unique [lmap inst $order { [$inst findITerm CLK] getNet }]]]
      lappend report [format "%-3d %-5s %5d %4d" $chain $domain [llength $order] $leaves]
    }
  }
  if {$total != [llength [join [dict values $domains]]]} {
    error "the chains hold $total flops after stitching, against [llength [join [dict values $domains]]] before"
  }

  # Buffers on the old shift paths that now drive nothing. Only these go,
  # since the trees' dummy loads drive nothing either.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [lsort -unique $::shift_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "Scan: $total flops in chains by leaf, $removed shift buffers removed"
  return $report
}
