# ============================================================================
# clocks.tcl : clock network walks shared by the later stages
# ============================================================================

# The instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Register and inverters that drive a clock gate's enable, from the gate back
proc enable_cone {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# Nets of the clock network from the clock ports through buffers, inverters
# and gates. A trunk drives only buffers and inverters; a leaf drives a
# register, gate or macro.
proc clock_network {} {
  set block [ord::get_db_block]
  set kinds {}
  set queue {}
  foreach port {clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds $net]} continue
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF|CKINV|CKBUF|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {![regexp {^(INV|BUF|CKINV|CKBUF)} $master]} {
        set kind leaf
      }
    }
    dict set kinds $net $kind
  }
  return $kinds
}

# SRAM clock pins taken off their nets, as a list of pin and net
proc detach_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  puts "Clock: [expr {[llength $pins] / 2}] SRAM clock pins off the tree"
  return $pins
}

proc attach_macro_clocks {pins} {
  foreach {iterm net} $pins {
    $iterm connect $net
  }
}

# Skew, latency and tree cells of each clock, setup skew at the slow corner
# and hold skew and latency at both
proc report_clocks {file} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkinv|clkload|cts)} [$inst getName]]} {
      incr cells
    }
  }
  set channel [open $file w]
  puts $channel "Tree cells: $cells"
  with_output_to_variable text { report_clock_skew -corner slow -digits 1 }
  puts $channel "Setup skew, slow corner\n$text"
  with_output_to_variable text { report_clock_skew -hold -corner fast -digits 1 }
  puts $channel "Hold skew, fast corner\n$text"
  foreach corner {slow fast} {
    with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
    puts $channel "Latency, $corner corner\n$text"
  }
  close $channel
  puts "Clock: $cells tree cells"
}
