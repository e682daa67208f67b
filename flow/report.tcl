# Stage reports

proc scene_slack {scene min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

proc scene_tns {scene min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
}

# Give the worst slack at SS between two register groups
proc group_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
  }
  return [get_property [lindex $paths 0] slack]
}

# Report the size, the Vt mix and the timing of a stage
proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count cells and area
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  set flavors [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: %d cells and %d taps, %.1f um2 of cells, %.1f%% utilization, %.1f%% SLVT, %.1f%% RVT" \
    $stage $cells $taps $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * [dict get $flavors SL] / $cells}] [expr {100.0 * [dict get $flavors R] / $cells}]]

  # Report setup at SS and hold at FF
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF" $stage \
    [scene_slack slow max] [scene_tns slow max] [scene_slack fast min]]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > $reports/${stage}_hold.rpt

  # Report the precoder loop stages apart
  # The T_1 loop runs from the loop copy of Y back to both copies. The Y to D
  # stage closes the second register loop.
  set loop_report $reports/${stage}_loops.rpt
  file delete $loop_report
  foreach precoder [module_instances thp_precoder*] {
    set y_loop [get_cells $precoder/y_loop*_reg]
    set y_both [get_cells [list $precoder/y_loop*_reg $precoder/y_fanout*_reg]]
    set d_regs [get_cells [list $precoder/d_sum*_reg $precoder/d_carry*_reg]]
    puts [format "%s: %s loop slack at SS: T_1 loop (Y to Y) %.1f ps, Y to D %.1f ps, D to Y %.1f ps" \
      $stage $precoder [group_slack $y_loop $y_both] [group_slack $y_loop $d_regs] \
      [group_slack $d_regs $y_both]]
    foreach {from to} [list $y_loop $y_both $y_loop $d_regs $d_regs $y_both] {
      report_checks -from $from -to $to -path_delay max -scenes slow -format full_clock_expanded \
        -fields {input_pin slew capacitance fanout} -digits 1 >> $loop_report
    }
  }
}
