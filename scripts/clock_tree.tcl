# Utilization and clock tree by mode

set check_name clock_tree

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/cts.odb]
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
set sdc [own_input CLOCK_SDC [constraints_file $mode]]
puts "$check_name: mode $mode, constraints $sdc"

own_load $database $sdc

# Lift the scan enable's constant in shift mode before tracing the tree.
# OpenSTA passes no edge through an ICG whose SE is held at 1, so the gated
# registers would show no arrival, although the tree is the same wire.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "$check_name: scan_en left free in shift mode, so the clock gates pass the clock"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report utilization, cells, taps and macros over the core
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "$check_name: utilization %.1f%% (%.0f of %.0f um2)" $utilization $used_area $core_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

# Stop where no tree is built
if {![own_clock_tree_built]} {
  own_fail "no clock tree in $database, so skew and insertion delay cannot be measured"
}

# Measure insertion delay and skew over each clock's sinks
set latencies [::clock_arrival::latencies]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    own_fail "clock $name reaches no register in mode $mode"
  }
  set pins [dict get $latencies $name]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {![llength $times]} {
      own_fail "clock $name has no arrival at the $corner corner in mode $mode"
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    puts [format "$check_name: %-7s %-4s %-4s %5d sinks, insertion %6.1f to %6.1f ps (mean %6.1f), skew %5.1f ps" \
      $name $mode $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
    puts [format "FIGURE insertion_%s_%s_%s_ps %.1f" $name $mode $corner $mean]
    puts [format "FIGURE skew_%s_%s_%s_ps %.1f" $name $mode $corner [expr {$latest - $earliest}]]
  }
}

# Insist that every register clock pin gets a clock arrival
set timed [dict create]
dict for {name pins} $latencies {
  dict for {pin corners} $pins {
    dict set timed [get_full_name $pin] 1
  }
}
set sinks 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    continue
  }
  incr sinks
  if {![dict exists $timed [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "$check_name: [dict size $timed] of $sinks register clock pins have a clock arrival in mode $mode"
if {[llength $unclocked]} {
  puts "FIGURE unclocked_sinks_$mode [llength $unclocked]"
  puts "$check_name: for example [join [lrange $unclocked 0 4] {, }]"
  own_fail "[llength $unclocked] register clock pins get no clock arrival in mode $mode"
}

# Find a clock-path transition limit in the constraints
set limit ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set limit $word
        break
      }
    }
    if {$limit eq ""} {
      own_fail "cannot read the limit in '$line'"
    }
  }
}
close $handle
if {$limit eq ""} {
  puts "$check_name: $sdc sets no clock-path transition limit, so clock-pin slew is not checked"
  puts "$check_name: PASS, mode $mode measured"
  exit 0
}

# Check the slew at every pin of the clock network at each corner
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
puts "$check_name: clock-path transition limit $limit ps over [llength $clock_pins] clock network pins"
set over 0
foreach corner {slow fast} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  set corner_over 0
  foreach pin $clock_pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {![string is double -strict $slew]} {
          own_fail "cannot read the slew '$slew' at [get_full_name $pin]"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr corner_over
        }
      }
    }
  }
  puts [format "$check_name: %s %s worst clock slew %.1f ps at %s, %d edges over %s ps" \
    $mode $corner $worst $worst_pin $corner_over $limit]
  puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $mode $corner $worst]
  incr over $corner_over
}
if {$over} {
  own_fail "$over clock pin edges over the $limit ps clock-path transition limit in mode $mode"
}
puts "$check_name: PASS, mode $mode measured, clock slew within $limit ps"
