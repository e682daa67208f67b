# Pollux-THP routed-database ECO

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

# The first pass reads the routed database. Once the repair session has
# patched it, a second pass reads eco_repaired and only swaps thresholds.
set base route
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
load_stage $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set_dont_use $dont_use_cells

# Read the constraints on the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func

# Extract the routed wires for both corners
# Each corner reads the SPEF on its own, or the fast corner keeps the slow
# corner's wire delays. Extraction drops the router's patches from this
# session's database, so no database is saved and nothing is routed here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_$base.spef
read_spef -corner slow $build_dir/eco_$base.spef
read_spef -corner fast $build_dir/eco_$base.spef

# Report slew, capacitance and timing on the routed wires
proc report_eco {stage} {
  global reports
  report_stage $stage
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "$stage: $slew_misses slew and $cap_misses capacitance violations"
}
report_eco ${base}_extracted

# Decide whether the routed database needs cells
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
puts [format "eco: %d unbuffered outputs, setup %.1f ps at SS, hold %.1f ps at FF, repair %s" $unbuffered \
  [scene_slack slow max] [scene_slack fast min] [expr {$repair ? "needed" : "not needed"}]]

# Hand a needed repair to a session of its own
# The repair session reads the database as routed with this SPEF. The nets
# whose extracted slew comes within the 300 ps limit go with it, because
# repair_design judges a net by its own wire estimate, which put these nets
# under the limit. A database that has been repaired once is not repaired
# again: what remains goes to the sign-off.
if {$repair && $base eq "route"} {
  set_max_transition 300 [current_design]
  report_check_types -max_slew -violators -digits 1 > $reports/eco_slew_nets.rpt
  set handle [open $reports/eco_slew_nets.rpt]
  set slew_report [read $handle]
  close $handle
  set slew_nets [dict create]
  foreach line [split $slew_report \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} $pin_name]]]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        puts "eco: clock net [get_full_name $net] left to the tree"
        continue
      }
      dict set slew_nets [get_full_name $net] 1
    }
  }
  set handle [open $build_dir/eco_plan.txt w]
  puts $handle repair
  foreach name [dict keys $slew_nets] {
    puts $handle [list slew $name]
  }
  close $handle
  puts "eco: repair planned with [dict size $slew_nets] nets to buffer for slew in $build_dir/eco_plan.txt"
  exit
}
if {$base eq "route"} {
  set handle [open $build_dir/eco_plan.txt w]
  puts $handle none
  close $handle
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
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] ||
      ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R rvt_name]} {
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

# Take back the swaps that break a slew or capacitance limit
# An RVT driver is weaker than its LVT twin, so a long net that met the
# limits in LVT can miss them after the swap (three nets of the 1 GHz
# grade's first record run). The driver of each net with a miss goes back
# to LVT. With no miss, nothing is read or changed.
foreach round {1 2 3 4 5} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical_round$round.rpt
  set handle [open $reports/eco_electrical_round$round.rpt]
  set electrical_report [read $handle]
  close $handle
  set restored 0
  set unmatched 0
  foreach line [split $electrical_report \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
    if {$pin eq ""} {
      incr unmatched
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $swapped [$inst getName]]} {
      $inst swapMaster [lindex [dict get $swapped [$inst getName]] 1]
      dict unset swapped [$inst getName]
      incr restored
    }
  }
  puts "eco: electrical round $round took back $restored swaps, $unmatched pins not found"
  if {!$restored} {
    break
  }
}
puts [format "eco: %d cells on RVT, setup WNS %.1f ps at SS" [dict size $swapped] [scene_slack slow max]]

report_eco eco_after

# Hand the swaps to a fresh session
# Extraction dropped the router's patches from this session's database, so
# the swaps are made again on the database as loaded.
set handle [open $build_dir/eco_swaps.txt w]
puts $handle $base
dict for {name entry} $swapped {
  lassign $entry inst master
  puts $handle [list $name [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R]]
}
close $handle
puts "eco: [dict size $swapped] swaps on the $base database in $build_dir/eco_swaps.txt"
