# Pollux-THP hand-off views

set view $::env(VIEW)
if {$view ni {physical constraints model check}} {
  error "VIEW must be physical, constraints, model or check, not $view"
}
set flow_dir [file dirname [file normalize [info script]]]
set views_dir $::env(BUILD_DIR)/views
set work_dir $::env(BUILD_DIR)/view_work
file mkdir $views_dir $work_dir

# Read a whole file
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Write a whole file
proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# List each output pin of a timing model with the related pins of its arcs
proc model_outputs {path} {
  set outputs [dict create]
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      if {$pin ne "" && $direction eq "output"} {
        dict set outputs $pin {}
      }
    } elseif {[dict exists $outputs $pin] && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict lappend outputs $pin $related
    }
  }
  return $outputs
}

# Copy the SPEF nets that reach an output port
proc write_output_nets {source target} {
  set input [open $source]
  set output [open $target w]
  set net ""
  set keep 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net "$line\n"
      set keep 0
    } elseif {$net ne ""} {
      append net "$line\n"
      if {[regexp {^\*P \S+ O} $line]} {
        set keep 1
      } elseif {$line eq "*END"} {
        if {$keep} {
          puts -nonewline $output "$net\n"
        }
        set net ""
      }
    } elseif {![string match {\*D_NET *} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Abstract and parasitics of the final database
if {$view eq "physical"} {
  source $flow_dir/setup.tcl
  load_stage final
  set block [ord::get_db_block]

  # Write the abstract with M8 and M9 open
  # Every occupied layer is blocked whole, so the top level neither routes
  # under M8 nor needs the block's cell and wire shapes. M8 and M9 hold
  # nothing but the VDD and VSS straps, which are the supply pins, so their
  # blockages are taken out and the top-level mesh can run on the straps.
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set text [read_text $lef]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    error "$lef has no OBS section"
  }
  set opened [regsub -all {\n    LAYER M[89] ;(\n     RECT [^\n]*)+} [string range $text {*}$obstructions] ""]
  write_text $lef [string replace $text {*}$obstructions $opened]
  puts "wrote $lef"

  # Check the abstract against the database
  set text [read_text $lef]
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set signal_pins [regexp -all {USE SIGNAL ;} $text]
  if {$signal_pins != $signal_ports} {
    error "$lef has $signal_pins signal pins, the database $signal_ports"
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;(.*?)END $net" $text -> shapes] ||
        ![regexp {LAYER M8 ;} $shapes] || ![regexp {LAYER M9 ;} $shapes]} {
      error "$lef has no $use pin $net on M8 and M9"
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height] ||
      abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
    error "$lef does not give the die size $width by $height um"
  }
  puts "abstract: $signal_pins signal pins, VDD and VSS on M8 and M9, $lef_width by $lef_height um"

  # Extract the final wires
  set spef $views_dir/$design.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "wrote $spef"

  # Keep the output ports' wires apart for the model sessions
  # A wire read from SPEF keeps the port load that was set when it was read,
  # so those sessions read these nets again at every output load.
  write_output_nets $spef $work_dir/output_nets.spef
  puts "wrote $work_dir/output_nets.spef"
}

# Constraints of one mode as the top level reads them
# The committed file sources /opt/signoff/sdc.tcl and picks its reference
# registers while it is read, on whatever clock tree is loaded. The written
# file holds the resolved values and the reference registers of the final
# tree, so it reads with the netlist of the views alone.
if {$view eq "constraints"} {
  source $flow_dir/setup.tcl
  load_stage final
  set mode $::env(MODE)

  set ::clock_tree_built 1
  read_spef -corner slow $views_dir/$design.spef
  read_spef -corner fast $views_dir/$design.spef
  read_constraints $mode
  set sdc $views_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc
  puts "wrote $sdc"
}

# Timing models of one mode and corner
# Each port is timed against the edge of its clock at the clock pin, with
# the block's derates and without clock uncertainty, which the top level
# applies at the pins itself. The max view holds the latest output changes
# and the min view the earliest. Both hold the same setup and hold checks.
# Only the corner's cells are loaded, because with several corners every
# arrival would be the worst over all of them.
if {$view eq "model"} {
  source $flow_dir/platform.tcl
  source $platform_dir/liberty_suppressions.tcl
  source $flow_dir/port_clocks.tcl
  set design pollux_thp
  set_thread_count $::env(NUM_CORES)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set started [clock seconds]

  # Transitions at the pins (ps) and output loads (fF) of the tables
  # The top level extrapolates beyond the last values, so they are also
  # given as max_transition and max_capacitance.
  set transitions {5 20 40 80}
  set loads {1 2.5 5 10 20 40}

  # Load the corner's cells and the final database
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
  unset_clock_uncertainty -setup -hold [all_clocks]

  # Time each port from or to the edge of its clock at the pin
  set clock_ports {}
  set clock_pin [dict create]
  set period [dict create]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clock_ports [get_ports $source]
    dict set clock_pin [get_name $clock] $source
    dict set period [get_name $clock] [get_property $clock period]
  }
  set inputs {}
  set outputs {}
  dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      lappend inputs $port
    } else {
      set_output_delay 0 -clock $clock $port
      lappend outputs $port
    }
  }
  if {[llength $outputs] != [llength [all_outputs]]} {
    error "[expr {[llength [all_outputs]] - [llength $outputs]}] outputs have no clock in the $mode constraints"
  }

  # Stop on a path from an input straight to an output
  # The models hold only clocked arcs.
  if {[llength [find_timing_paths -from $inputs -to $outputs -path_delay min_max]]} {
    error "a path runs from an input to an output, which the models do not hold"
  }

  # Stop on a port that meets another clock inside the block
  # Each arc is written against the clock of its port's delay.
  foreach clock [all_clocks] {
    set others [lsearch -all -inline -exact -not [all_clocks] $clock]
    set own_inputs {}
    set own_outputs {}
    foreach port [concat $inputs $outputs] {
      if {[dict get $port_clocks [get_full_name $port]] eq [get_name $clock]} {
        lappend own_[get_property $port direction]s $port
      }
    }
    if {[llength $own_inputs] && [llength [find_timing_paths -from $own_inputs -to $others -path_delay min_max]] ||
        [llength $own_outputs] && [llength [find_timing_paths -from $others -to $own_outputs -path_delay min_max]]} {
      error "a port of [get_name $clock] meets another clock inside the block"
    }
  }

  # Read the wires at the first output load
  set_load [lindex $loads 0] [all_outputs]
  read_spef $views_dir/$design.spef
  set output_nets $work_dir/output_nets.spef

  # Note the clock insertion delays at the smallest clock transition
  set_input_transition [lindex $transitions 0] $clock_ports
  utl::redirectStringBegin
  report_clock_latency -digits 3
  set log [utl::redirectStringEnd]
  set insertion [dict create]
  set clock ""
  foreach line [split $log \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set insertion $clock $edge [list $early $late]
    }
  }
  foreach clock [dict keys $clock_pin] {
    if {![dict exists $insertion $clock rise] || ![dict exists $insertion $clock fall]} {
      error "no clock latency of $clock in the report:\n$log"
    }
  }

  # Take the setup and hold checks of every input
  proc measure_inputs {clock_transition data_transition} {
    global inputs port_clocks period measured
    foreach port $inputs {
      set name [get_full_name $port]
      set cycle [dict get $period [dict get $port_clocks $name]]
      foreach edge {rise fall} {
        set setup [port_slack $port slack_max_$edge]
        set hold [port_slack $port slack_min_$edge]
        dict set measured [list $name setup $edge $clock_transition $data_transition] \
          [expr {$setup eq "" ? "" : $cycle - $setup}]
        dict set measured [list $name hold $edge $clock_transition $data_transition] \
          [expr {$hold eq "" ? "" : -$hold}]
      }
    }
  }

  # Take the latest and earliest change of every output, with its transition
  proc measure_outputs {clock_transition load} {
    global outputs port_clocks period measured
    foreach port $outputs {
      set name [get_full_name $port]
      set cycle [dict get $period [dict get $port_clocks $name]]
      foreach edge {rise fall} {
        set late [port_slack $port slack_max_$edge]
        set early [port_slack $port slack_min_$edge]
        set point [list $edge $clock_transition $load]
        if {$late eq "" || $early eq ""} {
          foreach quantity {max min max_slew min_slew} {
            dict set measured [list $name $quantity {*}$point] ""
          }
          continue
        }
        dict set measured [list $name max {*}$point] [expr {$cycle - $late}]
        dict set measured [list $name min {*}$point] $early
        dict set measured [list $name max_slew {*}$point] [get_property $port slew_max_$edge]
        dict set measured [list $name min_slew {*}$point] [get_property $port slew_min_$edge]
      }
    }
  }

  # Add the midpoints between the table points
  # They are timed too, and show how far interpolation at the top level
  # strays from the block between the points.
  proc with_midpoints {points} {
    set all {}
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
      lappend all $low [expr {($low + $high) / 2.0}]
    }
    return [concat $all [lindex $points end]]
  }
  set clock_points [with_midpoints $transitions]
  set load_points [with_midpoints $loads]

  # Sweep the clock transition with the data transition under it
  # A new clock transition retimes the whole block, and every new output
  # load the whole block again after its wires are read. The output loads'
  # midpoints are timed at the smallest clock transition only, and the
  # clock transition's midpoints at the smallest load only.
  set measured [dict create]
  foreach clock_transition $clock_points {
    set_input_transition $clock_transition $clock_ports
    foreach data_transition $clock_points {
      set_input_transition $data_transition $inputs
      measure_inputs $clock_transition $data_transition
    }
    measure_outputs $clock_transition [lindex $loads 0]
  }
  puts "$mode $corner: inputs done, [expr {[clock seconds] - $started}] s"

  # Sweep the output load with the clock transition under it
  foreach load [lrange $load_points 1 end] {
    set_load $load [all_outputs]
    read_spef $output_nets
    set sweep [expr {$load in $loads ? $transitions : [lrange $transitions 0 0]}]
    foreach clock_transition $sweep {
      set_input_transition $clock_transition $clock_ports
      measure_outputs $clock_transition $load
    }
    puts "$mode $corner: load $load fF done, [expr {[clock seconds] - $started}] s"
  }

  # Give the move of a table point that keeps interpolation pessimistic
  # Where the midpoint of a segment lies beyond the straight line between
  # its ends, both ends move by that much, which covers a parabola over the
  # segment. A point takes the larger move of its two segments. A midpoint
  # that was not timed in this row is taken from the first row.
  proc point_shift {key axis index other points others sign} {
    global measured
    set shift 0.0
    foreach segment [list [expr {$index - 1}] $index] {
      if {$segment < 0 || $segment >= [llength $points] - 1} {
        continue
      }
      set low [lindex $points $segment]
      set high [lindex $points [expr {$segment + 1}]]
      set middle [expr {($low + $high) / 2.0}]
      foreach row [list $other [lindex $others 0]] {
        set ends [list $low $row $high $row $middle $row]
        if {$axis == 2} {
          set ends [list $row $low $row $high $row $middle]
        }
        set found 1
        foreach {x y} $ends {
          if {![dict exists $measured [list {*}$key $x $y]]} {
            set found 0
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        error "no midpoint between $low and $high for $key"
      }
      lassign [lmap {x y} $ends {dict get $measured [list {*}$key $x $y]}] at_low at_high at_middle
      set excess [expr {$sign * ($at_middle - ($at_low + $at_high) / 2.0)}]
      if {$excess > $shift} {
        set shift $excess
      }
    }
    return $shift
  }

  # Give the grid values of a table, or nothing where the check is missing
  proc grid_values {key rows columns} {
    global measured
    set values {}
    foreach row $rows {
      foreach column $columns {
        lappend values [dict get $measured [list {*}$key $row $column]]
      }
    }
    set missing [llength [lsearch -all -exact $values ""]]
    if {$missing == [llength $values]} {
      return ""
    } elseif {$missing} {
      error "$key is timed at some table points only"
    }
    return $values
  }

  # Give a table moved to the pessimistic side of its interpolation
  # The moves are taken half as large again, for curves that bend hardest
  # away from the midpoint of a segment. Every point also moves by a guard
  # of 1.5 ps, because the delay calculation steps by up to 2.1 ps between
  # output loads 1 fF apart, which no midpoint shows.
  proc model_table {key rows columns direction} {
    set guard 1.5
    set sign [expr {$direction eq "up" ? 1.0 : -1.0}]
    set values {}
    set grid [grid_values $key $rows $columns]
    set position 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
      for {set j 0} {$j < [llength $columns]} {incr j} {
        set shift [expr {1.5 * [point_shift $key 1 $i [lindex $columns $j] $rows $columns $sign] + 1.5 *
          [point_shift $key 2 $j [lindex $rows $i] $columns $rows $sign]}]
        lappend values [expr {[lindex $grid $position] + $sign * ($shift + $guard)}]
        incr position
      }
    }
    return $values
  }

  # Take the capacitance that each input puts on its driver
  set block [ord::get_db_block]
  set capacitance [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets [[[$block findBTerm $name] getNet] getName]]
    set low [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}]
    set high [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    dict set capacitance $name [list [format %.4f $low] [format %.4f $high]]
  }

  # Round a value away from the optimistic side
  proc outward {value direction} {
    if {$direction eq "up"} {
      return [format %.2f [expr {ceil($value * 100.0 + 1.0) / 100.0}]]
    }
    return [format %.2f [expr {floor($value * 100.0 - 1.0) / 100.0}]]
  }

  # Format a table whose rows follow the clock transition
  proc table_values {values columns direction indent} {
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
      set row {}
      foreach value [lrange $values $start [expr {$start + $columns - 1}]] {
        lappend row [outward $value $direction]
      }
      lappend rows "\"[join $row {, }]\""
    }
    return "${indent}values([join $rows ", \\\n$indent       "]);\n"
  }

  # Write one input or output pin of a view
  proc pin_text {name side indent} {
    global port_clocks clock_pin capacitance insertion transitions loads
    set port [get_ports $name]
    set direction [get_property $port direction]
    set text "${indent}pin(\"$name\") \{\n${indent}  direction : $direction;\n"
    set inner "$indent  "
    if {$direction eq "input"} {
      lassign [dict get $capacitance $name] low high
      append text "${indent}  capacitance : [expr {$side eq "max" ? $high : $low}];\n"
      append text "${indent}  max_transition : [lindex $transitions end];\n"
    } else {
      append text "${indent}  max_capacitance : [lindex $loads end];\n"
    }

    # Clock pins carry the insertion delay for the top level's clock tree
    set clock ""
    dict for {candidate pin} $clock_pin {
      if {$pin eq $name} {
        set clock $candidate
      }
    }
    if {$clock ne ""} {
      append text "${indent}  clock : true;\n"
      foreach {type index direction} {min_clock_tree_path 0 down max_clock_tree_path 1 up} {
        append text "${indent}  timing() \{\n$inner  timing_type : $type;\n$inner  timing_sense : positive_unate;\n"
        foreach edge {rise fall} {
          set value [outward [lindex [dict get $insertion $clock $edge] $index] $direction]
          append text "$inner  cell_$edge\(scalar) \{\n$inner    values(\"$value\");\n$inner  \}\n"
        }
        append text "$inner\}\n"
      }
    }

    if {![dict exists $port_clocks $name]} {
      return "$text${indent}\}\n"
    }
    set related [dict get $clock_pin [dict get $port_clocks $name]]
    if {$direction eq "input"} {
      foreach kind {setup hold} {
        set edges {}
        foreach edge {rise fall} {
          if {[grid_values [list $name $kind $edge] $transitions $transitions] ne ""} {
            lappend edges $edge
          }
        }
        if {[llength $edges] == 0} {
          continue
        }
        append text "${inner}timing() \{\n$inner  related_pin : \"$related\";\n$inner  timing_type : ${kind}_rising;\n"
        foreach edge {rise fall} {
          set values [model_table [list $name $kind [expr {$edge in $edges ? $edge : [lindex $edges 0]}]] \
            $transitions $transitions up]
          append text "$inner  ${edge}_constraint(input_check) \{\n"
          append text [table_values $values [llength $transitions] up "$inner    "]
          append text "$inner  \}\n"
        }
        append text "$inner\}\n"
      }
    } else {
      set edges {}
      foreach edge {rise fall} {
        if {[grid_values [list $name $side $edge] $transitions $loads] ne ""} {
          lappend edges $edge
        }
      }
      if {[llength $edges] == 0} {
        return "$text${indent}\}\n"
      }
      set direction [expr {$side eq "max" ? "up" : "down"}]
      append text "${inner}timing() \{\n$inner  related_pin : \"$related\";\n$inner  timing_type : rising_edge;\n"
      foreach edge $edges {
        append text "$inner  cell_$edge\(clock_to_output) \{\n"
        append text [table_values [model_table [list $name $side $edge] $transitions $loads $direction] \
          [llength $loads] $direction "$inner    "]
        append text "$inner  \}\n$inner  ${edge}_transition(clock_to_output) \{\n"
        append text [table_values [model_table [list $name ${side}_slew $edge] $transitions $loads $direction] \
          [llength $loads] $direction "$inner    "]
        append text "$inner  \}\n"
      }
      append text "$inner\}\n"
    }
    return "$text${indent}\}\n"
  }

  # Group the bus bits of the ports
  set buses [dict create]
  set singles {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend singles $name
    }
  }

  # Write the max and min views
  set die [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
  lassign [dict get {slow {0.63 100} fast {0.77 0}} $corner] voltage temperature
  foreach side {max min} {
    set library ${design}_${mode}_${corner}_$side
    set text "library($library) \{\n"
    append text "  comment : \"$mode mode, $corner corner, $side view, written by flow/views.tcl from the final database\";\n"
    append text "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
    append text "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
    append text "  capacitive_load_unit(1, ff);\n"
    foreach edge {rise fall} {
      append text "  input_threshold_pct_$edge : 50;\n  output_threshold_pct_$edge : 50;\n"
      append text "  slew_lower_threshold_pct_$edge : 10;\n  slew_upper_threshold_pct_$edge : 90;\n"
    }
    append text "  slew_derate_from_library : 1.0;\n"
    append text "  nom_process : 1.0;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;\n"
    append text "  lu_table_template(clock_to_output) \{\n    variable_1 : input_net_transition;\n"
    append text "    variable_2 : total_output_net_capacitance;\n"
    append text "    index_1(\"[join $transitions {, }]\");\n    index_2(\"[join $loads {, }]\");\n  \}\n"
    append text "  lu_table_template(input_check) \{\n    variable_1 : related_pin_transition;\n"
    append text "    variable_2 : constrained_pin_transition;\n"
    append text "    index_1(\"[join $transitions {, }]\");\n    index_2(\"[join $transitions {, }]\");\n  \}\n"
    dict for {bus bits} $buses {
      set high [tcl::mathfunc::max {*}$bits]
      set low [tcl::mathfunc::min {*}$bits]
      append text "  type($bus) \{\n    base_type : array;\n    data_type : bit;\n"
      append text "    bit_width : [llength $bits];\n    bit_from : $high;\n    bit_to : $low;\n    downto : true;\n  \}\n"
    }
    append text "  cell($design) \{\n    area : [format %.3f $area];\n    is_macro_cell : true;\n"
    foreach name [lsort $singles] {
      append text [pin_text $name $side "    "]
    }
    dict for {bus bits} $buses {
      set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
      append text "    bus($bus) \{\n      bus_type : $bus;\n      direction : $direction;\n"
      foreach bit [lsort -integer -decreasing $bits] {
        append text [pin_text "$bus\[$bit\]" $side "      "]
      }
      append text "    \}\n"
    }
    append text "  \}\n\}\n"
    set model $views_dir/$library.lib
    write_text $model $text
    puts "wrote $model"
  }

  # Report the spread between the earliest and latest output change
  set widest 0.0
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach load $loads {
        set point [list $edge [lindex $transitions 0] $load]
        if {[dict get $measured [list $name max {*}$point]] eq ""} {
          continue
        }
        set spread [expr {[dict get $measured [list $name max {*}$point]] - [dict get $measured [list $name min {*}$point]]}]
        if {$spread > $widest} {
          set widest $spread
          set widest_at "$name at $load fF"
        }
      }
    }
  }
  set constant {}
  foreach port $outputs {
    set name [get_full_name $port]
    if {[grid_values [list $name max rise] $transitions $loads] eq "" &&
        [grid_values [list $name max fall] $transitions $loads] eq ""} {
      lappend constant $name
    }
  }
  if {[llength $constant]} {
    puts "$mode $corner: no arc to [llength $constant] outputs that hold still in this mode: [join $constant {, }]"
  }
  puts [format "%s %s: latest output change up to %.1f ps after the earliest (%s), %d s" \
    $mode $corner $widest $widest_at [expr {[clock seconds] - $started}]]
}

# Check that every view is there and reads
if {$view eq "check"} {
  set design pollux_thp
  set modes {func shift}
  set models {}
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach side {max min} {
        lappend models ${design}_${mode}_${corner}_$side.lib
      }
    }
  }
  foreach file [concat $design.lef $design.spef $design.v $design.gds ${design}_func.sdc ${design}_shift.sdc $models] {
    set path $views_dir/$file
    if {![file exists $path] || [file size $path] == 0} {
      error "$path is missing or empty"
    }
    puts "$path: [file size $path] bytes"
  }

  # Read the constraints on the netlist of the views
  source $flow_dir/platform.tcl
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lef] {
    read_lef $lef
  }
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_verilog $views_dir/$design.v
  link_design $design
  foreach mode $modes {
    set sdc $views_dir/${design}_$mode.sdc
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $misses]} {
      error "$sdc does not read cleanly on the netlist: [join $misses {, }]"
    }
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    if {[lsort $clocks] ne {core_clk reg_clk}} {
      error "$sdc defines the clocks {$clocks}, not core_clk and reg_clk"
    }
    puts "$sdc: core_clk and reg_clk, read on the netlist without warnings"
  }

  # Annotate the netlist with the parasitics
  # A cell output without a load, such as a dummy load of the clock tree,
  # has no wire in the SPEF and is left out. Every input port must have one.
  proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net]]}]
  }
  read_spef $views_dir/$design.spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  set section ""
  set unloaded 0
  set bare {}
  foreach line [split $log \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$section eq "" && $driver ne "" && ![has_load $driver]} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "$views_dir/$design.spef leaves [llength $bare] loaded drivers without wires: [join [lrange $bare 0 9] {, }]"
  }
  puts "$views_dir/$design.spef: every loaded driver annotated, $unloaded drivers without a load"

  # Hold each model's outputs to those of the abstract
  # The max and min views of a mode and corner must have the same arcs.
  set lef [read_text $views_dir/$design.lef]
  set lef_outputs [regexp -all {DIRECTION OUTPUT ;} $lef]
  foreach model $models {
    set path $views_dir/$model
    read_liberty $path
    set outputs [model_outputs $path]
    if {[dict size $outputs] != $lef_outputs} {
      error "$path has [dict size $outputs] output pins, the abstract $lef_outputs"
    }
    set bare {}
    dict for {pin related} $outputs {
      if {[llength $related] == 0} {
        lappend bare $pin
      }
    }
    if {[llength $bare] && [string match *_func_* $model]} {
      error "$path has no timing arcs to [join $bare {, }]"
    }
    set checks [regexp -all {timing_type : setup_rising;} [read_text $path]]
    set holds [regexp -all {timing_type : hold_rising;} [read_text $path]]
    if {[string match *_min.lib $model]} {
      set twin [string map {_min.lib _max.lib} $path]
      if {[model_outputs $twin] ne $outputs ||
          [regexp -all {timing_type : setup_rising;} [read_text $twin]] != $checks ||
          [regexp -all {timing_type : hold_rising;} [read_text $twin]] != $holds} {
        error "$path and $twin differ in their arcs"
      }
    }
    puts "$path: [expr {[dict size $outputs] - [llength $bare]}] of [dict size $outputs] outputs with arcs, $checks setup and $holds hold checks on the inputs"
  }

  puts "views: all [expr {6 + [llength $models]}] in $views_dir"
}
