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

# Drop the wires of every net on a changed cell and on the cells beside it
# With only the changed cells' nets dropped, the router kept 16 markers, most
# of them shorts on M2 between a new net and a net of a cell beside it, which
# it could not clear in 60 passes. With the nets of every cell that comes
# within 2 um across or 0.3 um up or down of a changed cell dropped too, it
# routed clean (run 12).
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set mx [expr {round(2.0 * $dbu)}]
set my [expr {round(0.3 * $dbu)}]
set boxes {}
foreach inst $touched {
  set b [$inst getBBox]
  lappend boxes [list [expr {[$b xMin] - $mx}] [expr {[$b yMin] - $my}] [expr {[$b xMax] + $mx}] [expr {[$b yMax] + $my}]]
}
set beside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  set x0 [$b xMin]; set y0 [$b yMin]; set x1 [$b xMax]; set y1 [$b yMax]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      incr beside
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
puts "eco: $beside cells beside the changed ones"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Take the clock tree's non-default rules off its nets
# A router session that loads the routed database holds each clock net's
# double spacing against the M1 and M2 shapes by which it reaches its pins
# beside the rails, and finds 299 markers on run 13's routed database with
# nothing changed, which it cannot clear; with the rules off it finds none
# (run 12). The clock wires stay as routed. The sign-off holds these nets to
# the LEF's spacing as well.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "eco: non-default rule taken off $rule_nets clock nets"

set_routing_layers -signal M2-M7 -clock M4-M7
# When the router meets a pin that has no access point in this session
# (DRT-1231), it stops. That happened on an unchanged net whose wires it had
# taken up near a marker (run 12). The net's wires are then dropped as well,
# so that the router reaches the pin afresh, and the router runs again.
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco: detailed routing failed: $message"
  }
  if {$attempts >= 6} {
    error "eco: detailed routing met pins without access points $attempts times, the last $pin_name"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: cannot find the instance of pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: $pin_name has no access point, wires of [$net getName] dropped, routing again"
}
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
