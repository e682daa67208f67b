# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# List the cell libraries of one corner
# LVT is the primary threshold and comes first.
set vt_flavors {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

proc corner_libs {process} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

# The SRAM has a typical view only, used at every corner.
set sram_master fakeram_256x64
set sram_lib $lib_dir/$sram_master.lib
set sram_lef $platform_dir/lef/$sram_master.lef

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {vt tag} $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells the flow names
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set port_driver_cell BUFx4_ASAP7_75t_R

# Keep the kit's thin and fractional cells out, and DFFHQx4, which has no scan twin.
# Scan flops and clock gates are placed by the flow itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Name a mode's constraints
# A speed grade's build gives its own functional constraints in FUNC_SDC.
proc constraints_file {mode} {
  if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    return $::env(FUNC_SDC)
  }
  return $::flow_dir/pollux_thp_$mode.sdc
}
