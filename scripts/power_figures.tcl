# Power split of the final layout at one corner

# The activity, SPEF and netlist are those of the idle-power check, which
# must have run on the same database. PROCESS names the kit's corner (SS or
# TT); the SRAM has its typical view at every corner. Reports go to OUT_DIR.

set process $::env(PROCESS)
set work $::env(IDLE_DIR)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set scope pollux_thp_power_tb/bench/dut
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/platform.tcl

foreach path [list $database $work/final.spef $work/sleep_named.saif $work/workload_named.saif] {
  if {![file readable $path]} {
    puts "power_figures: missing $path"
    exit 1
  }
}

# Read the corner's libraries, then the layout and its wires
foreach lib [corner_libs $process] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_sdc [constraints_file func]
set_propagated_clock [all_clocks]
read_spef $work/final.spef

# Report each window's power by group
foreach window {sleep workload} {
  read_saif -scope $scope $work/${window}_named.saif
  set report $out_dir/${window}_power_$process.rpt
  report_power -digits 6 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found 0
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts "power_figures: no $group row in $report"
      exit 1
    }
    puts [format "power_figures: %s %s %-13s internal %.4f, switching %.4f, leakage %.4f, total %.4f mW" \
      $process $window $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
      [expr {$total * 1e3}]]
  }
}
