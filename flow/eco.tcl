# Pollux-THP routed-database ECO

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set_dont_use $dont_use_cells

# Extract the routed wires for both corners
# Each corner reads the SPEF on its own, or the fast corner keeps the slow
# corner's wire delays.
proc read_extracted {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  read_spef -corner slow $build_dir/eco.spef
  read_spef -corner fast $build_dir/eco.spef
}

# Read the constraints on the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
read_extracted

# Report slew, capacitance and timing on the routed wires
proc report_eco {stage} {
  global reports
  report_stage $stage
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "$stage: $slew_misses slew and $cap_misses capacitance violations"
}
report_eco eco_before

# Decide whether the routed database needs cells
# Rerouting the changed nets of a routed database went wrong on run 08, with
# over a million router markers and then a crash, so cells are added and
# rerouted only where the extracted wires show a violation.
set unbuffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
      ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    incr unbuffered
  }
}
set repair [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 ||
  [scene_slack slow max] < 0 || [scene_slack fast min] < 0 || $unbuffered > 0}]
puts "eco: $unbuffered unbuffered outputs, repair [expr {$repair ? {needed} : {not needed}}]"

if {$repair} {
  # Note every cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Buffer the output ports that a register drives directly
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [buffer_output_port [$port getName]]
      puts "eco: [$port getName] driven by [[$driver getInst] getName], buffered by [$buffer getName]"
    }
  }

  # Buffer the nets whose extracted slew comes near the limit
  # repair_design judges a net by its own wire estimate, which put these
  # nets under the limit, so the nets are taken from the extracted slews.
  # The 300 ps limit applies to the rest of the session too.
  set_max_transition 300 [current_design]
  set slew_nets [dict create]
  report_check_types -max_slew -violators -digits 1 > $reports/eco_slew_nets.rpt
  set handle [open $reports/eco_slew_nets.rpt]
  set slew_report [read $handle]
  close $handle
  foreach line [split $slew_report \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} $pin_name]]]
      dict set slew_nets [get_full_name $net] $net
    }
  }
  set slew_buffers 0
  dict for {name net} $slew_nets {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: clock net $name left to the tree"
      continue
    }
    incr slew_buffers
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net \
      -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts "eco: $name buffered for slew"
  }
  puts "eco: $slew_buffers nets buffered for slew"

  # Repair capacitance, then hold
  # Hold is repaired with scan_en free and across the clocks, as at the tree.
  repair_design -slew_margin 8 -cap_margin 8
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  repair_timing -hold -hold_margin 8
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -sequence "sizeup,swap,buffer"

  # Legalize the new and resized cells alone
  # Every other cell is locked, so that its wires stay as routed.
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $touched] cells new, resized or moved"

  # Drop the wires of every net on a changed cell
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"

  # Route the changed nets
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
  puts "eco: [detailed_route_num_drvs] violations after detailed routing"
  check_antennas -report_file $reports/eco_antenna.rpt
  global_connect
  check_supplies

  # Time the patched database
  read_extracted
}

# Trade setup slack for leakage
# Leakage is most of the idle power at SS. A logic cell whose worst path
# keeps 325 ps at SS moves from LVT to RVT. The RVT cell has the same
# footprint and pins, so no wire changes. Were every cell of such a path
# swapped, its delay would grow by about a third and 60 ps would remain.
# Swaps on a path that still misses 60 ps are taken back.
proc instance_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set vt_threshold 325
set vt_margin 60
set swapped [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R rvt_name]} {
    continue
  }
  set clocked [string match ICG* [$master getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  set rvt [[ord::get_db] findMaster $rvt_name]
  if {$clocked || $rvt eq "NULL" || [instance_slack $cell] < $vt_threshold} {
    continue
  }
  dict set swapped [$inst getName] [list $inst $master]
}
dict for {name entry} $swapped {
  lassign $entry inst master
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R]]
}
puts "eco: [dict size $swapped] cells moved from LVT to RVT"

# Take back the swaps on paths under the margin
foreach round {1 2 3 4 5} {
  set restored 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $vt_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [lindex [dict get $swapped [$inst getName]] 1]
        dict unset swapped [$inst getName]
        incr restored
      }
    }
  }
  puts "eco: round $round took back $restored swaps"
  if {!$restored} {
    break
  }
}
puts [format "eco: %d cells on RVT, setup WNS %.1f ps at SS" [dict size $swapped] [scene_slack slow max]]

report_eco eco_after

# Hand the swaps to a fresh session
# Extraction drops the router's patches from this session's database, so
# the swaps are made again on the database as routed, or as repaired.
set base route
if {$repair} {
  save_stage eco_repaired
  set base eco_repaired
}
set handle [open $build_dir/eco_swaps.txt w]
puts $handle $base
dict for {name entry} $swapped {
  lassign $entry inst master
  puts $handle [list $name [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R]]
}
close $handle
puts "eco: [dict size $swapped] swaps on the $base database in $build_dir/eco_swaps.txt"
