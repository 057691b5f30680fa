# ============================================================================
# analysis_kit.tcl : technology, cells of one corner, SRAM views
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set views_dir    $::env(VLS_VIEWS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

# One corner (TT unless the caller sets kit_process), RVT first for the
# units. The SRAMs take the views with the specified power in place of the
# kit's, whose timing they keep.
if {![info exists kit_process]} {
  set kit_process TT
}
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_process}_nldm_220123.lib
}
foreach macro $macro_cells {
  if {![file exists $views_dir/$macro.lib]} {
    error "no power view $views_dir/$macro.lib; make views writes it"
  }
  read_liberty $views_dir/$macro.lib
}

# Constraints and wires of the layout read last. Extracted wires must cover
# every net with a load; a driver whose net has no load (an unused adder
# output) has no wire to extract. With no SPEF the wires are estimated from
# the placement.
proc load_timing {spef_file} {
  global flow_dir platform_dir clock_wire_layer
  set ::clock_tree_built 1
  read_sdc $flow_dir/../constraints/vls_func.sdc
  if {$spef_file eq ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    return
  }
  read_spef $spef_file
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report after reading $spef_file"
  }
  set missing 0
  foreach line [lrange [split $annotation \n] 1 end] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[string first / $name] >= 0} {
      set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] - 1}]
    } else {
      # A port's net bears the port's name in this flat layout
      set net [get_nets -quiet $name]
      set loads [expr {[llength $net] ? [llength [get_pins -of_objects $net]] : 1}]
    }
    if {$loads > 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "$spef_file leaves $missing loaded nets without parasitics"
  }
}

# Instances of the SRAM macros
proc macro_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no macro in the layout"
  }
  return [get_cells $names]
}
