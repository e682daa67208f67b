# OpenROAD session setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set design pollux_thp
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Load the slow and fast corners
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $sram_lib
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $sram_lib

# Run a script and stop if it names an object that does not exist
# OpenSTA only warns when a pattern matches nothing.
proc require_matches {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $log]
  if {[llength $misses]} {
    error "a constraint matches nothing: [join $misses {, }]"
  }
}

proc read_constraints {mode} {
  set sdc [constraints_file $mode]
  require_matches {
    read_sdc $sdc
  }
}

# Set the wire models of both corners
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. Their values come from the extraction rules.
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# List the instance paths of a module in the synthesized netlist
# The flat database no longer knows module types, so the netlist's own
# hierarchy is read back.
proc module_instances {pattern} {
  global build_dir design
  set handle [open $build_dir/synth.v]
  set module ""
  set children [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $instance \\]]
    }
  }
  close $handle

  set found {}
  set pending [list [list $design ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} {
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child type instance
      set child_path [string trimleft $path/$instance /]
      if {[string match $pattern $type]} {
        lappend found $child_path
      }
      lappend pending [list $type $child_path]
    }
  }
  return $found
}

# Find the SRAM macros and read their lane and bank from the instance path
proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {lane[^0-9/]*([01])} $name -> lane] ||
        ![regexp {bank[^0-9/]*([0-3])} $name -> bank]} {
      error "cannot read the lane and bank of $name"
    }
    lappend found [list $inst $lane $bank]
  }
  if {[llength $found] != 8} {
    error "expected 8 SRAMs, found [llength $found]"
  }
  return $found
}

# Check that every macro is fixed inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([$block getDbUnitsPerMicron] * 0.001)}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core and apart"
}

# Check that every supply pin is on its net and that both grids hold together
proc check_supplies {} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Check that the timing graph has no unconstrained endpoint
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $log]} {
    error "unconstrained endpoints remain"
  }
}

# Put a buffer between an output port and the net that drives it
proc buffer_output_port {port_name} {
  global buffer_cell
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "output port $port_name is not driven"
  }
  set tag [string trim [regsub -all {[][]+} $port_name _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_buffer_$tag]
  set port_net [odb::dbNet_create $block port_net_$tag]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  set_wire_models
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "wrote $build_dir/$name.odb"
}
