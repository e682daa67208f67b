# Pollux-THP hand-off views

set view $::env(VIEW)
if {$view ni {physical model check}} {
  error "VIEW must be physical, model or check, not $view"
}
set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir

# Read a whole file
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# List each output pin of a timing model with the related pins of its arcs
# The first rise and fall delays of each pin's first arc come along, which
# are those at the smallest load.
proc model_outputs {path} {
  set outputs [dict create]
  set pin ""
  set table ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      if {$pin ne "" && $direction eq "output"} {
        dict set outputs $pin arcs {}
      }
    } elseif {![dict exists $outputs $pin]} {
      continue
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict with outputs $pin {
        lappend arcs $related
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      continue
    } elseif {[regexp {^\s*values\("([^,"]+)} $line -> value] && $table ne ""} {
      if {![dict exists $outputs $pin $table]} {
        dict set outputs $pin $table [format %.1f $value]
      }
      set table ""
    }
  }
  return $outputs
}

# Abstract, parasitics and constraints of the final database
if {$view eq "physical"} {
  source [file dirname [info script]]/setup.tcl
  load_stage final
  set block [ord::get_db_block]

  # Write the abstract with the M8 and M9 supply pins
  # Every occupied layer is blocked whole, so the top level neither routes
  # over the block nor needs its cell and wire shapes.
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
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

  # Write the constraints as the top level reads them
  # The committed file sources /opt/signoff/sdc.tcl and picks its reference
  # registers while it is read, on whatever clock tree is loaded. The written
  # file holds the resolved values and the reference registers of the final
  # tree, so it reads with the netlist of the views alone.
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints func
  set sdc $views_dir/$design.sdc
  write_sdc -no_timestamp $sdc
  puts "wrote $sdc"
}

# Timing model of one corner
# Only that corner's cells are loaded, because write_timing_model takes the
# latest arrival over every loaded corner and would give the fast model the
# slow clock-to-output.
if {$view eq "model"} {
  set flow_dir [file dirname [file normalize [info script]]]
  source $flow_dir/platform.tcl
  source $platform_dir/liberty_suppressions.tcl
  set design pollux_thp
  set_thread_count $::env(NUM_CORES)

  # Load the corner's cells and the final database
  set corner $::env(CORNER)
  set process [dict get {slow SS fast FF} $corner]
  foreach lib [corner_libs $process] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_db $::env(BUILD_DIR)/final.odb

  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $flow_dir/${design}_func.sdc

  # Take the derates and output loads off before the wires are read
  # write_timing_model sets both aside itself, and they go here too so that
  # the arrivals below compare with the model. A reduced wire keeps the load
  # that its port had when the SPEF was read, which the model would count
  # again under the top level's own load.
  unset_timing_derate
  set_load 0 [all_outputs]
  read_spef $views_dir/$design.spef

  # Give the clock-to-output of a port
  # A path end lives only until the next search, so its arrival is read at once.
  proc output_arrival {port min_max} {
    set path [lindex [find_timing_paths -to $port -path_delay $min_max] 0]
    if {$path eq ""} {
      return ""
    }
    return [get_property [lindex [get_property $path points] end] arrival]
  }
  set symbol [get_ports {out0_sym[0]}]
  set with_drivers [output_arrival $symbol max]

  # Clear the input drivers
  # Every arc of the model starts at a port, so the driving cell of the
  # constraints would be counted again at the top level. set_drive 0 leaves
  # the driving cell in place in this OpenSTA, so the cell itself is cleared.
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }
  set without_drivers [output_arrival $symbol max]
  puts [format "out0_sym\[0\] clock-to-output at %s: %.1f ps with the input drivers, %.1f ps without" \
    $corner $with_drivers $without_drivers]
  report_checks -to $symbol -path_delay max -format full_clock_expanded -digits 1

  # Report how far the earliest output change lies below the latest
  # The model holds the latest arrival only, which a hold check at the top
  # level takes as the earliest too.
  set widest 0.0
  foreach port [all_outputs] {
    set late [output_arrival $port max]
    set early [output_arrival $port min]
    if {$late ne "" && $early ne "" && $late - $early > $widest} {
      set widest [expr {$late - $early}]
      set widest_port [get_full_name $port]
    }
  }
  if {$widest > 0.0} {
    puts [format "earliest clock-to-output at %s: %.1f ps below the latest at %s" $corner $widest $widest_port]
  }

  # Write the model and read back its clock-to-output
  set model $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  puts "wrote $model"
  set tables [dict get [model_outputs $model] {out0_sym[0]}]
  puts "out0_sym\[0\] clock-to-output in the model: rise [dict get $tables cell_rise] ps, fall [dict get $tables cell_fall] ps at the smallest load"
}

# Check that every view is there and that each output has its arcs
if {$view eq "check"} {
  set design pollux_thp
  foreach suffix {.lef _slow.lib _fast.lib .spef .v .sdc .gds} {
    set path $views_dir/$design$suffix
    if {![file exists $path] || [file size $path] == 0} {
      error "$path is missing or empty"
    }
    puts "$path: [file size $path] bytes"
  }

  # Read the constraints on the netlist of the views
  set flow_dir [file dirname [file normalize [info script]]]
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
  utl::teeStringBegin
  read_sdc $views_dir/$design.sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses]} {
    error "$views_dir/$design.sdc does not read cleanly on the netlist: [join $misses {, }]"
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  if {[lsort $clocks] ne {core_clk reg_clk}} {
    error "$views_dir/$design.sdc defines the clocks {$clocks}, not core_clk and reg_clk"
  }
  puts "$views_dir/$design.sdc: core_clk and reg_clk, read on the netlist without warnings"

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
  set lef [read_text $views_dir/$design.lef]
  set lef_outputs [regexp -all {DIRECTION OUTPUT ;} $lef]
  foreach corner {slow fast} {
    set model $views_dir/${design}_$corner.lib
    read_liberty $model
    set outputs [model_outputs $model]
    if {[dict size $outputs] != $lef_outputs} {
      error "$model has [dict size $outputs] output pins, the abstract $lef_outputs"
    }
    set bare {}
    set arcs 0
    dict for {pin fields} $outputs {
      set count [llength [dict get $fields arcs]]
      if {$count == 0} {
        lappend bare $pin
      }
      incr arcs $count
    }
    if {[llength $bare]} {
      error "$model has no timing arcs to [join $bare {, }]"
    }
    set tables [dict get $outputs {out0_sym[0]}]
    puts "$model: [dict size $outputs] outputs, $arcs arcs to them, out0_sym\[0\] clock-to-output rise [dict get $tables cell_rise] ps, fall [dict get $tables cell_fall] ps at the smallest load"
  }

  puts "views: all seven in $views_dir"
}
