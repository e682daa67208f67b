# Pollux-THP synthesis

yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
file mkdir $reports

# Read the slow-corner cells as black boxes
set slow_libs [corner_libs SS]
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Read the RTL
set defines {}
foreach name $::env(RTL_DEFINES) {
  lappend defines -D $name
}
read_slang -D SYNTHESIS {*}$defines --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# Keep every unit and wrapper as its own module
# Cells then carry their instance path, which the floorplan, scan and
# timing scripts query.
keep_hierarchy A:liberty_cell %n
setattr -mod -unset keep_hierarchy $top

# Keep the duplicated precoder Y registers apart
# The keep attribute sits on the wires, so copy it to their registers
# before the merge passes see them.
yosys proc
select -set kept_regs {w:* a:keep %i %ci1:+[Q] t:$*dff* %i}
setattr -set keep 1 @kept_regs
select -count @kept_regs
select -clear

# Map to generic gates, with fast carry chains and no adder cells
synth -top $top -run coarse:fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check -noabc
opt -purge

# Gate the clocks of enabled register groups
# The test enable is tied low here and joined to scan_en by the scan step.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Name each flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map the flops to DFFHQN, which has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map the logic in LVT for delay at the slow corner
# SLVT is left to timing repair after placement, which uses it only on
# failing paths and keeps the count under its cap.
setundef -zero
set liberty_args {}
foreach lib $slow_libs {
  if {[string match *_LVT_* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# Report and write the netlist
tee -o $reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $slow_libs [list $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat -top $top {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
