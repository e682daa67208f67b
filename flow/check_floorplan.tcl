# Floorplan rules check

source [file dirname [info script]]/setup.tcl

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build_dir/place.odb
}
puts "check: $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set failures 0

proc rule {name passed detail} {
  global failures
  if {$passed} {
    puts "pass: $name ($detail)"
  } else {
    puts "FAIL: $name ($detail)"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Outline and starting utilization
set aspect [expr {$core_width / $core_height}]
rule "core aspect 1.5:1" [expr {abs($aspect - 1.5) <= 0.01}] [format "%.3f x %.3f um, %.3f" $core_width $core_height $aspect]

set cell_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  rule "starting utilization 54%" 0 "the database does not hold the synthesized area"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
  rule "starting utilization 54%" [expr {abs($start - 54.0) <= 0.5}] [format "%.2f%% of the core" $start]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note: placed utilization %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# SRAM legality, orientation and flush placement
if {[catch {check_macros} message]} {
  rule "macros legal" 0 $message
} else {
  rule "macros legal" 1 "fixed, inside the core, on the grid, apart"
}

set srams [sram_instances]
set rows [dict create]
foreach entry $srams {
  lassign $entry inst lane bank
  set box [$inst getBBox]
  dict set rows $lane $bank $box
  set expected [expr {$bank % 2 ? "R0" : "MY"}]
  rule "lane $lane bank $bank orientation" [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], wanted $expected"

  if {$lane == 0} {
    set flush [expr {[$box yMax] == [$core yMax]}]
    set edge north
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
    set edge south
  }
  rule "lane $lane bank $bank flush with the $edge core edge" $flush [format "y %.3f to %.3f um" [um [$box yMin]] [um [$box yMax]]]

  # Check that the pins face the bank channel
  set pin_x [lindex [centre [[$inst findITerm clk] getBBox]] 0]
  set channel_side [expr {$bank % 2 ? [$box xMin] : [$box xMax]}]
  rule "lane $lane bank $bank pins face the channel" [expr {abs($pin_x - $channel_side) < $dbu}] \
    [format "clk at x %.3f um" [um $pin_x]]
}

dict for {lane banks} $rows {
  foreach pair {0 1} {
    set left [dict get $banks [expr {2 * $pair}]]
    set right [dict get $banks [expr {2 * $pair + 1}]]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    rule "lane $lane pair $pair channel 15 um" [expr {abs($gap - 15.0) < 0.001}] [format "%.3f um" $gap]
  }
  set west [um [expr {[[dict get $banks 0] xMin] - [$core xMin]}]]
  rule "lane $lane row near the west edge" [expr {$west >= 5.0 && $west <= 20.0}] [format "%.3f um from the edge" $west]
  set east_third [expr {[$core xMin] + 2 * [$core dx] / 3}]
  rule "lane $lane row west of the east third" [expr {[[dict get $banks 3] xMax] <= $east_third}] \
    [format "ends at x %.3f um" [um [[dict get $banks 3] xMax]]]
}

# Keep-outs around the SRAMs
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $srams {
    set keepout [[lindex $entry 0] getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "note: [$inst getName] lies in the keep-out of [[lindex $entry 0] getName]"
      }
    }
  }
}
rule "1 um keep-out around every SRAM" [expr {$intruders == 0}] "$intruders cells inside"

# Pin sides by interface
set sides {in0_ west in1_ west tap_ west reg_ north out0_ east out1_ east core_ south scan_ south}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set y [lindex [centre $box] 1]
  if {$side ne $wanted ||
      ([string match out0_* $name] && $y < $die_middle) ||
      ([string match out1_* $name] && $y > $die_middle)} {
    lappend misplaced "$name on $side"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend misplaced "$name above M7"
      }
    }
  }
  incr checked
}
rule "pin sides by interface, lane 0 outputs in the upper east half" [expr {![llength $misplaced]}] \
  "$checked ports[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"

# Routing layers
set top_layer [$block getMaxRoutingLayer]
rule "signals route on M1 to M7" [expr {$top_layer >= 1 && $top_layer <= 7}] "top routing level $top_layer"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
rule "no signal wire above M7" [expr {$high_wires == 0}] "$high_wires shapes"

# Supply mesh and the SRAM supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers [dict create]
  set sram_vias [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        lassign [centre $shape] x y
        foreach entry $srams {
          set box [[lindex $entry 0] getBBox]
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            dict incr sram_vias [[lindex $entry 0] getName]
          }
        }
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  rule "$name mesh on M8 and M9" [expr {[dict exists $layers M8] && [dict exists $layers M9]}] \
    "strap layers [lsort [dict keys $layers]]"
  rule "$name supply pins on M8 and M9" [expr {"M8" in $pin_layers && "M9" in $pin_layers}] "pins on $pin_layers"
  rule "$name reaches every SRAM's M4 pins" [expr {[dict size $sram_vias] == [llength $srams]}] \
    "[dict size $sram_vias] of [llength $srams] SRAMs have M4 to M5 vias"
}

# Placement of the precoders and the register block
proc unit_centre {path} {
  global block
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] == 0} {
      lassign [centre [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "no cells under $path"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set east_third [expr {[$core xMin] + 2 * [$core dx] / 3}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach path [module_instances thp_precoder*] {
  lassign [unit_centre $path] x y
  regexp {lane[^0-9/]*([01])} $path -> lane
  set in_half [expr {$lane == 0 ? $y >= $core_middle : $y < $core_middle}]
  rule "$path in the east third, lane $lane half" [expr {$x >= $east_third && $in_half}] \
    [format "centre at (%.1f, %.1f) um" [um $x] [um $y]]
}
foreach path [module_instances thp_regs*] {
  lassign [unit_centre $path] x y
  rule "$path at the north-east corner" \
    [expr {$x >= $east_third && $y >= [$core yMax] - [$core dy] / 4}] [format "centre at (%.1f, %.1f) um" [um $x] [um $y]]
}

# Scan flops and clock gates
# Follow an enable back through the buffers that repair put on scan_en.
set reset_syncs [module_instances thp_reset_sync*]
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create $scan_enable 1]

proc on_scan_enable {net} {
  global enable_nets
  set path {}
  while {![dict exists $enable_nets $net]} {
    lappend path $net
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set result 0
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![info exists result]} {
    set result [dict get $enable_nets $net]
  }
  foreach seen $path {
    dict set enable_nets $seen $result
  }
  return $result
}
set plain {}
set loose_gates {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![on_scan_enable [[$inst findITerm SE] getNet]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend plain "$name has no scan connections"
    }
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    set synchronizer 0
    foreach path $reset_syncs {
      if {[string first $path/ $name] == 0} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      lappend plain $name
    }
  } elseif {[string match ICG* $master] && ![on_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend loose_gates $name
  }
}
rule "every flop but the reset synchronizers is a scan flop" [expr {![llength $plain]}] \
  "$scan_flops scan flops[expr {[llength $plain] ? ", not: [lrange $plain 0 4]" : ""}]"
rule "every clock gate's test enable is scan_en" [expr {![llength $loose_gates]}] "[llength $loose_gates] gates off it"

if {$failures} {
  error "$failures floorplan rules failed"
}
puts "check: every floorplan rule holds"
