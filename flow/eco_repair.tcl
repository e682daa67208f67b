# Pollux-THP routed-database repair

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

# Read the plan of the first ECO pass
set handle [open $build_dir/eco_plan.txt]
set plan [split [string trim [read $handle]] \n]
close $handle
if {[lindex $plan 0] ne "repair"} {
  error "eco: the plan in $build_dir/eco_plan.txt asks for no repair"
}
set slew_names {}
foreach line [lrange $plan 1 end] {
  lassign $line kind name
  if {$kind ne "slew"} {
    error "eco: cannot read plan line: $line"
  }
  lappend slew_names $name
}

# Load the database as routed
# This session reads the first pass's SPEF and never extracts, because
# extraction drops the router's patches and the router then meets every
# patched shape again as a violation (run 08).
load_stage route
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set_dont_use $dont_use_cells

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
read_spef -corner slow $build_dir/eco_route.spef
read_spef -corner fast $build_dir/eco_route.spef
report_stage eco_repair_before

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

# Buffer the nets whose extracted slew came near the limit
# The 300 ps limit applies to the rest of the session too.
set_max_transition 300 [current_design]
set slew_buffers 0
foreach name $slew_names {
  incr slew_buffers
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $name] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  puts "eco: $name buffered for slew"
}
puts "eco: $slew_buffers nets buffered for slew"

# Repair capacitance, then hold, then setup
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
set markers [detailed_route_num_drvs]
puts "eco: $markers violations after detailed routing"
if {$markers > 0} {
  error "eco: $markers routing violations remain after the repair"
}
check_antennas -report_file $reports/eco_antenna.rpt

check_placement -verbose
global_connect
check_supplies
save_stage eco_repaired
