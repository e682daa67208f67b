# Pollux-THP timing of the routed design

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

set mode $::env(MODE)
set database $::env(DATABASE)
set stage [file rootname [file tail $database]]_$mode
read_db $database
set_wire_models

# Extract the routed wires and annotate both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/[file rootname [file tail $database]].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints between two reads of the wires
# The port delays follow the mean clock arrival on the extracted wires, and
# the loads that the constraints set count only once the wires are read
# again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $mode
read_spef -corner slow $spef
read_spef -corner fast $spef

# Report the stage in func, and the slack alone in shift
# Scan shift holds every scan flop on its scan-in, so the precoder loops
# have no timed path there.
if {$mode eq "func"} {
  report_stage $stage
} else {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $stage \
    [scene_slack slow max] [scene_tns slow max] [scene_slack fast min] [scene_tns fast min]]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > $build_dir/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > $build_dir/reports/${stage}_hold.rpt
}

# List the clock pins of the registers that ports reach or that drive ports
proc port_register_pins {} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk reg_clk core_rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [file dirname [get_full_name [get_property $path endpoint]]]/CLK 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set found [file dirname $name]/CLK 1
    }
  }
  return [dict keys $found]
}
set port_pins [port_register_pins]

# Report each clock's latency, skew and port register offset at both corners
foreach clock {core_clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    if {[get_full_name $pin] in $port_pins} {
      dict for {corner time} $corners {
        dict lappend offsets $corner [expr {$time - [dict get $means $corner]}]
      }
    }
  }
  dict for {corner values} $offsets {
    puts [format "%s: %s at %s: %d port registers, %.1f to %+.1f ps from the mean arrival" $stage $clock $corner \
      [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend latencies $corner $time
    }
  }
  dict for {corner times} $latencies {
    puts [format "%s: %s at %s: %d sinks, mean latency %.1f ps, %.1f to %.1f ps, skew %.1f ps" $stage $clock $corner \
      [llength $times] [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
  }
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
