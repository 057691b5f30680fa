# ============================================================================
# kit.tcl : technology, cell and macro views at the slow corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

# Slow corner, RVT first for the units, macros last. A stage that sets
# timing_corners (name and process of each) gets every corner, the macros'
# one typical view in each.
set lib_corners {{} SS}
if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
  set lib_corners $timing_corners
}
foreach {corner process} $lib_corners {
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  foreach flavour {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# The same cells as synthesis may use, and no scan cell until the swap. A
# stage that only times (timing_only) repairs nothing and sets no list, which
# OpenROAD accepts only once a design is read.
if {![info exists timing_only]} {
  set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
  }
}

# The technology LEF gives the cuts no resistance, so extraction would take
# every via as a short. Each cut gets the kit's figure in ohms, as its RC
# estimates use them (V9 as V8); the extracted paths then agree with
# sign-off, which extracts the same way.
proc set_via_resistance {} {
  global via_resistance
  set tech [ord::get_db_tech]
  dict for {cut ohms} $via_resistance {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "no cut layer $cut"
    }
    $layer setResistance $ohms
  }
}
