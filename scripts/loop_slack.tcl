# Precoder loop slack

set check_name loop_slack

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/report.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/place.odb]
set sdc [own_input LOOP_SDC [constraints_file func]]

# Load the database with its parasitics and clocks
own_load $database $sdc

# Measure each lane's three loop stages, setup at SS and hold at FF
set worst_setup ""
set worst_hold ""
set precoders [module_instances thp_precoder*]
if {[llength $precoders] != 2} {
  own_fail "expected two precoders in $build_dir/synth.v, found [llength $precoders]"
}
foreach precoder $precoders {
  set y_loop [get_cells $precoder/y_loop*_reg]
  set y_both [get_cells [list $precoder/y_loop*_reg $precoder/y_fanout*_reg]]
  set d_regs [get_cells [list $precoder/d_sum*_reg $precoder/d_carry*_reg]]
  foreach group [list $y_loop $y_both $d_regs] {
    if {![llength $group]} {
      own_fail "$precoder has no loop registers by the expected names"
    }
  }
  foreach {stage from to} [list t1_loop $y_loop $y_both y_to_d $y_loop $d_regs d_to_y $d_regs $y_both] {
    set setup [group_slack $from $to]
    set hold [own_hold_slack $from $to]
    puts [format "loop_slack: %s %-7s setup %7.1f ps at SS, hold %6.1f ps at FF" $precoder $stage $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
      set worst_stage "$precoder $stage"
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
}

# Keep the worst paths for the run record
set report [own_report_dir]/loop_slack.rpt
report_checks -from $y_loop -to $y_both -path_delay max -scenes slow -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > $report
puts "loop_slack: last lane's T_1 loop path in $report"

puts [format "FIGURE loop_setup_slack_ps %.1f" $worst_setup]
puts [format "FIGURE loop_hold_slack_ps %.1f" $worst_hold]
puts "loop_slack: worst setup on $worst_stage"
if {$worst_setup < 0 || $worst_hold < 0} {
  own_fail [format "worst loop slack %.1f ps setup, %.1f ps hold" $worst_setup $worst_hold]
}
puts [format "loop_slack: PASS, worst loop slack %.1f ps setup, %.1f ps hold" $worst_setup $worst_hold]
