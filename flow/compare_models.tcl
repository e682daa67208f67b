# Pollux-THP timing models against the block

set step $::env(STEP)
if {$step ni {reference compare}} {
  error "STEP must be reference or compare, not $step"
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $platform_dir/liberty_suppressions.tcl
source $flow_dir/port_clocks.tcl
set design pollux_thp
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(BUILD_DIR)/views
set work_dir $::env(BUILD_DIR)/view_work
set reference $work_dir/reference_${mode}_$corner.tcl
file mkdir $work_dir
set started [clock seconds]

# Conditions at the pins
# Each gives the transition at every input (ps) and a factor on the
# constraints' output loads. The first is the interface as constrained,
# the others lie between the table points of the models, away from their
# midpoints.
set conditions {interface {10 1} middle {27 2.6} upper {65 3.7}}

# Time every port against the edge of its clock at the pin
proc set_port_conditions {transition factor} {
  global port_clocks port_loads
  set_input_transition $transition [all_inputs]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $port_loads $name]} {
      error "the $::mode constraints give $name no load"
    }
    set_load [expr {[dict get $port_loads $name] * $factor}] $port
  }
  dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Take the setup and hold slacks of every constrained port
# An input's max slack is its setup check, an output's its latest change.
proc port_slacks {} {
  global port_clocks
  set slacks [dict create]
  foreach name [dict keys $port_clocks] {
    set port [get_ports $name]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $name $property [port_slack $port $property]
    }
  }
  return $slacks
}

# Block's own timing on the final netlist and parasitics
# The block keeps every constraint of the mode, derates and clock
# uncertainty included. Only its port conditions are those of the models.
if {$step eq "reference"} {
  set_thread_count $::env(NUM_CORES)
  set process [dict get {slow SS fast FF} $corner]
  foreach lib [corner_libs $process] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_db $::env(BUILD_DIR)/final.odb
  set ::clock_tree_built 1
  read_core_constraints [constraints_file $mode]
  free_clock_gates
  set_propagated_clock [all_clocks]

  # Time the block under each condition
  # The wires are read after the loads are set, because a wire read from
  # SPEF keeps the port load that it was read with.
  set timing [dict create]
  dict for {condition values} $conditions {
    set_port_conditions {*}$values
    read_spef $views_dir/$design.spef
    dict set timing $condition [port_slacks]
    puts "$mode $corner: block timed under the $condition condition, [expr {[clock seconds] - $started}] s"
  }

  # Write the ports and slacks for the comparison
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : ""}]
    lappend ports [list $name [get_property $port direction] $clock]
  }
  set handle [open $reference w]
  puts $handle [list set ports $ports]
  puts $handle [list set port_loads $port_loads]
  puts $handle [list set timing $timing]
  close $handle
  puts "wrote $reference"
}

# The models in place of the block
# A wrapper with the block's ports holds one instance of the model. It
# takes the clocks, their uncertainty and the case analysis from the mode's
# constraints and no derate, which the models already hold.
if {$step eq "compare"} {
  set max_model [expr {[info exists ::env(MAX_MODEL)] ? $::env(MAX_MODEL) : "$views_dir/${design}_${mode}_${corner}_max.lib"}]
  set min_model [expr {[info exists ::env(MIN_MODEL)] ? $::env(MIN_MODEL) : "$views_dir/${design}_${mode}_${corner}_min.lib"}]
  set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::env(BUILD_DIR)/reports/model_compare_${mode}_$corner.rpt"}]
  file delete $report
  source $reference
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  read_liberty -max $max_model
  read_liberty -min $min_model

  # Write the wrapper
  set buses [dict create]
  set directions [dict create]
  set port_clocks [dict create]
  foreach entry $ports {
    lassign $entry name direction clock
    if {$direction ni {input output}} {
      continue
    }
    if {$clock ne ""} {
      dict set port_clocks $name $clock
    }
    if {![regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit ""
    }
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set range ""
    if {[lindex $bits 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections ".$bus\($bus\)"
  }
  set wrapper $work_dir/wrapper_${mode}_$corner.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_wrapper

  # Take the clocks, uncertainty and case analysis of the mode
  set kept 0
  foreach line [split [read [set handle [open [constraints_file $mode]]]] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis)\s} $line]} {
      if {[string index $line end] eq "\\"} {
        error "continued line in the $mode constraints: $line"
      }
      eval $line
      incr kept
    }
  }
  close $handle
  set_propagated_clock [all_clocks]
  puts "$mode $corner: wrapper with $max_model and $min_model, $kept clock and case lines"

  # Time the wrapper under each condition and compare
  set kinds {
    input slack_max setup
    input slack_min hold
    output slack_max latest
    output slack_min earliest
  }
  set differences [dict create]
  set missing {}
  set extra 0
  dict for {condition values} $conditions {
    set_port_conditions {*}$values
    set slacks [port_slacks]
    dict for {name block_slacks} [dict get $timing $condition] {
      set direction [dict get $directions [expr {[regexp {^(.+)\[\d+\]$} $name -> bus] ? $bus : $name}]]
      foreach {kind_direction property kind} $kinds {
        if {$kind_direction ne $direction} {
          continue
        }
        foreach edge {rise fall} {
          set block_slack [dict get $block_slacks ${property}_$edge]
          set model_slack [dict get $slacks $name ${property}_$edge]
          if {$block_slack eq "" && $model_slack eq ""} {
            continue
          } elseif {$model_slack eq ""} {
            lappend missing "$kind $name $edge ($condition)"
            continue
          } elseif {$block_slack eq ""} {
            incr extra
            continue
          }
          dict lappend differences $kind [list [expr {$block_slack - $model_slack}] "$name $edge ($condition)"]
        }
      }
    }
  }

  # Report the smallest and largest margin of each check
  # The margin is the block's slack less the model's, so a negative one is
  # an optimistic arc.
  set lines [list "$mode mode, $corner corner: $max_model and $min_model against the final netlist and SPEF" ""]
  lappend lines [format "%-10s %6s  %10s  %-44s %10s" check arcs "least (ps)" "at" "most (ps)"]
  set optimistic {}
  foreach {kind_direction property kind} $kinds {
    if {![dict exists $differences $kind]} {
      lappend lines [format "%-10s %6d" $kind 0]
      continue
    }
    set sorted [lsort -real -index 0 [dict get $differences $kind]]
    lassign [lindex $sorted 0] least where
    set most [lindex $sorted end 0]
    lappend lines [format "%-10s %6d  %+10.2f  %-44s %+10.2f" $kind [llength $sorted] $least $where $most]
    foreach entry $sorted {
      if {[lindex $entry 0] < 0.0} {
        lappend optimistic "$kind [lindex $entry 1] [format %+.2f [lindex $entry 0]] ps"
      }
    }
  }
  lappend lines "" "checks in the models that the block has not: $extra"
  set text [join $lines \n]
  puts $text
  if {[llength $missing]} {
    error "$mode $corner: the models have no arc for [llength $missing] checks of the block: [join [lrange $missing 0 9] {, }]"
  }
  if {[llength $optimistic]} {
    error "$mode $corner: [llength $optimistic] optimistic arcs: [join [lrange $optimistic 0 9] {, }]"
  }
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle $text
  close $handle
  puts "$mode $corner: every arc on the pessimistic side, wrote $report"
}
