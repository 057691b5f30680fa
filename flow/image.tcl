# ============================================================================
# image.tcl : picture of the block from the DEF of a stage
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(VLS_BUILD)

# The placed block by default, or the DEF of a later stage
set stage   2_place
set picture place.png
if {[info exists ::env(VLS_STAGE)]} {
  set stage   $::env(VLS_STAGE)
  set picture $stage.png
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/$stage.def

# Cells and macros without the supply grid and its pins over them, which
# would hide them; the design read here is not written back
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach pin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $pin
  }
}

# Cells are drawn from 0.25 um a pixel down
save_image -resolution 0.25 $build_dir/reports/$picture
