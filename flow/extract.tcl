# ============================================================================
# extract.tcl : extraction of the final layout in OpenROAD, from its DEF
# ============================================================================
#
# The router's own extraction reads 8% more net capacitance in total than
# OpenROAD's on the same DEF with the same rules (12% on the median net), and
# the routed paths into the SRAMs read up to 22 ps harsher for it. The ECO
# repairs on the router's figures, which keeps it on the safe side; the final
# stage's timing report reads this extraction, as sign-off extracts the same
# DEF again with OpenROAD.

set flow_dir  [file dirname [info script]]
set build_dir $::env(VLS_BUILD)
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def

# The cuts' resistance, as in every stage of the flow
set tech [ord::get_db_tech]
dict for {cut ohms} $via_resistance {
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL"} {
    error "no cut layer $cut"
  }
  $layer setResistance $ohms
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_openroad.spef
