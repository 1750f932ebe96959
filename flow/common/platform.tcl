# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# LIBRARIES BY CORNER
# LVT is the base flavour. SLVT is loaded for repair only and its share is reported per stage.
proc corner_libs {corner flavours} {
  global lib_dir
  set libs {}
  foreach flavour $flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $libs
}

# SRAM VIEWS
proc macro_lef {name} { return $::lef_dir/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }
set macro_lefs [list [macro_lef fakeram7_64x256]]
set macro_libs [list [macro_lib fakeram7_64x256]]

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, the fractional
# drive sizes crowd the pins, and scan flops and clock gates come from scan
# insertion and the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
