# Spare cells and the metal revision

set check_name spare_check

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/place.odb]
set reference [own_input REFERENCE $build_dir/place.odb]
set source_dir [file dirname $flow_dir]
if {[info exists ::env(SOURCE_DIR)] && $::env(SOURCE_DIR) ne ""} {
  set source_dir [file normalize $::env(SOURCE_DIR)]
}
set regs_source [own_input REGS_SOURCE $source_dir/rtl/thp_regs.sv]

# Plan of the islands
set island_gates {
  NAND2x1 3  NOR2x1 3  INVx1 2  INVx2 1  NAND3x1 1  NOR3x1 1
  XOR2x1 1  XNOR2x1 1  AOI21x1 1  OAI21x1 1  AOI22x1 1  AO22x1 1
  BUFx2 1  BUFx4 1
}
set island_flops {SDFHx1 2}
set island_ties {TIELOx1 4 TIEHIx1 1}
set tie_loads 12
set grid_islands {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3 4 5} {
    if {$column ni {1 2} || $row ni {0 3}} {
      lappend grid_islands spare_grid_${column}_$row
    }
  }
}
set islands_planned [dict create]
foreach name $grid_islands {
  regexp {_(\d)$} $name -> row
  set lane [expr {$row >= 2 ? "lane0" : "lane1"}]
  dict set islands_planned $name [list $lane $lane]
}
dict set islands_planned spare_registers_west {register register}
dict set islands_planned spare_registers_east {register register}
dict set islands_planned spare_tap_receiver {core core}
dict set islands_planned spare_lane0_control {core core}
dict set islands_planned spare_lane1_control {core core}
dict set islands_planned spare_lane0_output {lane0 lane0}
dict set islands_planned spare_lane1_output {lane1 lane1}
set island_max_width 3.3
set island_max_height 1.4
set reach_outside_banks 24.0
set reach_in_banks 50.0
set reach_registers 12.0
set reach_centre 10.0
set loop_clearance 1.0

set failures {}
proc miss {message} {
  global failures check_name
  lappend failures $message
  if {[llength $failures] <= 40} {
    puts "$check_name: miss: $message"
  }
}

# Read the spares that a metal stepping uses
set used_file ""
set used_listed [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_file [own_input SPARE_USED ""]
  set handle [open $used_file]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^spare_[A-Za-z0-9_]+$} $line]} {
      own_fail "cannot read line $number of $used_file: '$line'"
    }
    if {[dict exists $used_listed $line]} {
      own_fail "$used_file lists $line twice"
    }
    dict set used_listed $line 1
  }
  close $handle
  if {![dict size $used_listed]} {
    own_fail "$used_file lists no spare"
  }
  puts "$check_name: [dict size $used_listed] spares used as $used_file lists"
}

# Read the metal revision's width and value from the RTL
set handle [open $regs_source]
if {![regexp {thp_metal_revision\s*#\(\s*\.WIDTH\((\d+)\),\s*\.VALUE\((\d+)'h([0-9A-Fa-f]+)\)\s*\)} [read $handle] -> width bits value]} {
  miss "cannot read the metal revision's width and value from $regs_source"
  set width 0
  set value 0
}
close $handle
set planned_value [expr "0x$value"]
set revision_paths [module_instances thp_metal_revision*]
puts "$check_name: metal revision 0x$value from $regs_source"

proc revision_cells {block path bit} {
  set cells [dict create]
  foreach kind {high low} {
    set inst [$block findInst "$path/field_bit\\\[$bit\\\].tie_$kind"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "$path/field_bit\[$bit\].tie_$kind"]
    }
    if {$inst ne "NULL"} {
      dict set cells $kind $inst
    }
  }
  return $cells
}

proc revision_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Read the reference placement of the spares
proc spare_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match *revision/field_bit* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set records $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [lsort -stride 2 $pins]]
  }
  return $records
}

puts "$check_name: reading the reference $reference"
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set reference_block [[$reference_db getChip] getBlock]
set reference_records [spare_records $reference_block]
puts "$check_name: [dict size $reference_records] spare and revision cells in the reference"

# Free the connections that the stepping changes from the comparison
# A used spare's pins and the tie cells of a revision bit that the RTL moves
# from the reference's wiring are held to the rules below instead.
set rewired [dict create]
foreach name [dict keys $used_listed] {
  dict set rewired $name 1
}
foreach path $revision_paths {
  for {set bit 0} {$bit < $width} {incr bit} {
    set cells [revision_cells $reference_block $path $bit]
    set loaded {}
    dict for {kind inst} $cells {
      if {[llength [revision_loads $inst]]} {
        lappend loaded $kind
      }
    }
    set want [expr {($planned_value >> $bit) & 1 ? "high" : "low"}]
    if {[llength $loaded] == 1 && $loaded ne $want} {
      puts "$check_name: revision bit $bit moves from tie_$loaded in the reference to tie_$want, as the RTL gives"
      dict for {kind inst} $cells {
        dict set rewired [$inst getName] 1
      }
    }
  }
}

puts "$check_name: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set records [spare_records $block]

# Compare every spare with the reference
dict for {name record} $reference_records {
  if {![dict exists $records $name]} {
    miss "$name of the reference is gone"
    continue
  }
  set now [dict get $records $name]
  foreach field {master location orientation status connections} old $record new $now {
    if {$field eq "connections" && [dict exists $rewired $name]} {
      continue
    }
    if {$old ne $new} {
      miss "$name changed its $field from {$old} to {$new}"
    }
  }
}
dict for {name record} $records {
  if {![dict exists $reference_records $name]} {
    miss "$name is not in the reference"
  }
}

# Group the spares into islands
set island_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set island ""
  dict for {prefix clocks} $islands_planned {
    if {[string first ${prefix}_ $name] == 0} {
      set island $prefix
    }
  }
  if {$island eq ""} {
    miss "$name belongs to no planned island"
    continue
  }
  dict lappend island_cells $island $inst
}

# Hold each island to its mix and its box
proc master_kind {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
}

set island_boxes [dict create]
set spare_count 0
set spare_area 0.0
dict for {island clocks} $islands_planned {
  if {![dict exists $island_cells $island]} {
    miss "island $island is missing"
    continue
  }
  set counts [dict create]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst [dict get $island_cells $island] {
    dict incr counts [master_kind $inst]
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    if {![$inst isPlaced]} {
      miss "[$inst getName] is not placed"
    }
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set planned [dict create {*}$island_gates {*}$island_flops {*}$island_ties]
  foreach kind [lsort -unique [concat [dict keys $planned] [dict keys $counts]]] {
    set want [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$want != $have} {
      miss "island $island holds $have $kind, the plan $want"
    }
  }
  set width [expr {($x_max - $x_min) / $dbu}]
  set height [expr {($y_max - $y_min) / $dbu}]
  if {$width > $island_max_width || $height > $island_max_height} {
    miss [format "island %s spreads over %.2f x %.2f um" $island $width $height]
  }
  dict set island_boxes $island [list $x_min $y_min $x_max $y_max]
}
puts [format "%s: %d islands, %d spare cells, %.1f um2" $check_name [dict size $island_boxes] $spare_count $spare_area]

# Keep the islands off the banks, the channels and the fence
set fence [lindex [[$block findRegion register_block] getBoundaries] 0]
set banks [dict create]
foreach entry [sram_instances] {
  lassign $entry inst lane bank
  dict set banks $lane,$bank [$inst getBBox]
}
set keep_out {}
set bank_areas {}
foreach lane {0 1} {
  foreach pair {0 1} {
    set left [dict get $banks $lane,[expr {2 * $pair}]]
    set right [dict get $banks $lane,[expr {2 * $pair + 1}]]
    if {[$left xMin] > [$right xMin]} {
      lassign [list $right $left] left right
    }
    set y_low [expr {min([$left yMin], [$right yMin])}]
    set y_high [expr {max([$left yMax], [$right yMax])}]
    lappend keep_out [list "lane $lane bank pair $pair" [$left xMin] $y_low [$right xMax] $y_high]
    lappend bank_areas [list [$left xMin] $y_low [$right xMax] $y_high]
  }
}

proc overlaps {box x_min y_min x_max y_max} {
  lassign $box a_min b_min a_max b_max
  return [expr {$a_min < $x_max && $x_min < $a_max && $b_min < $y_max && $y_min < $b_max}]
}

dict for {island box} $island_boxes {
  foreach area $keep_out {
    lassign $area what x_min y_min x_max y_max
    if {[overlaps $box $x_min $y_min $x_max $y_max]} {
      miss "island $island lies on $what"
    }
  }
  set inside [expr {![overlaps $box -1e12 -1e12 [$fence xMin] 1e12] && ![overlaps $box [$fence xMax] -1e12 1e12 1e12] &&
                    ![overlaps $box -1e12 -1e12 1e12 [$fence yMin]] && ![overlaps $box -1e12 [$fence yMax] 1e12 1e12]}]
  set touches [overlaps $box [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
  if {[string match spare_registers_* $island] && !$inside} {
    miss "island $island is not inside the register block's fence"
  }
  if {![string match spare_registers_* $island] && $touches} {
    miss "island $island lies in the register block's fence"
  }
}

# Keep the precoders' loop cells out of every island
# Islands go where global placement leaves no loop cell within 2 um, and
# legalization may then set a loop cell beside one. Those are counted.
set clearance [expr {$loop_clearance * $dbu}]
set loop_count 0
set beside 0
set nearest_loop 1e12
foreach precoder [module_instances thp_precoder*] {
  set loop_registers [get_cells [list $precoder/y_loop*_reg $precoder/y_fanout*_reg \
    $precoder/d_sum*_reg $precoder/d_carry*_reg]]
  if {![llength $loop_registers]} {
    miss "$precoder has no loop registers by the expected names"
    continue
  }
  set loop_inputs [get_pins -of_objects $loop_registers -filter "direction == input"]
  foreach cell [concat [get_fanin -to $loop_inputs -flat -only_cells] $loop_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    incr loop_count
    set cell_box [$inst getBBox]
    dict for {island box} $island_boxes {
      lassign $box x_min y_min x_max y_max
      set dx [expr {max(0, max($x_min - [$cell_box xMax], [$cell_box xMin] - $x_max))}]
      set dy [expr {max(0, max($y_min - [$cell_box yMax], [$cell_box yMin] - $y_max))}]
      set gap [expr {hypot($dx, $dy)}]
      set nearest_loop [expr {min($nearest_loop, $gap)}]
      if {$gap < $clearance} {
        incr beside
      }
      if {[overlaps $box [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]} {
        miss "loop cell [$inst getName] lies in island $island"
      }
    }
  }
}
puts [format "%s: %d precoder loop cells, %d within %.1f um of an island, the nearest %.2f um" $check_name \
  $loop_count $beside $loop_clearance [expr {$nearest_loop / $dbu}]]

# Measure each unit's reach to the nearest island
proc island_distance {x y} {
  global island_boxes
  set best 1e12
  dict for {island box} $island_boxes {
    lassign $box x_min y_min x_max y_max
    set dx [expr {max(0, max($x_min - $x, $x - $x_max))}]
    set dy [expr {max(0, max($y_min - $y, $y - $y_max))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

set units {}
foreach pattern {thp_framer* thp_rs_encoder* thp_interleaver* thp_mapper* thp_precoder* thp_lane_ctrl* thp_tap_rx* thp_regs*} {
  lappend units {*}[module_instances $pattern]
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $units {
    if {[string first $unit/ $name] == 0} {
      dict lappend unit_cells $unit $inst
      break
    }
  }
}
puts [format "%s: %-22s %7s %12s %12s %10s" $check_name unit cells "outside um" "in banks um" "fence um"]
foreach unit $units {
  if {![dict exists $unit_cells $unit]} {
    miss "unit $unit has no cells"
    continue
  }
  set worst_outside 0.0
  set worst_inside 0.0
  set worst_fence 0.0
  foreach inst [dict get $unit_cells $unit] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set in_banks 0
    foreach area $bank_areas {
      lassign $area x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set in_banks 1
      }
    }
    set distance [expr {[island_distance $x $y] / $dbu}]
    if {[string match registers* $unit] && $x >= [$fence xMin] && $x <= [$fence xMax] &&
        $y >= [$fence yMin] && $y <= [$fence yMax]} {
      set worst_fence [expr {max($worst_fence, $distance)}]
    } elseif {$in_banks} {
      set worst_inside [expr {max($worst_inside, $distance)}]
    } else {
      set worst_outside [expr {max($worst_outside, $distance)}]
    }
  }
  puts [format "%s: %-22s %7d %12.1f %12.1f %10.1f" $check_name $unit [llength [dict get $unit_cells $unit]] \
    $worst_outside $worst_inside $worst_fence]
  if {$worst_outside > $reach_outside_banks} {
    miss [format "a cell of %s lies %.1f um from the nearest island, over %.1f um" $unit $worst_outside $reach_outside_banks]
  }
  if {$worst_fence > $reach_registers} {
    miss [format "a cell of %s in its fence lies %.1f um from the nearest island, over %.1f um" $unit \
      $worst_fence $reach_registers]
  }
  if {$worst_inside > $reach_in_banks} {
    miss [format "a bank channel cell of %s lies %.1f um from the nearest island, over %.1f um" $unit $worst_inside $reach_in_banks]
  }
}

# Hold the centre islands to their units and output registers
proc cells_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set centres [dict create]
foreach unit $units {
  if {[regexp {^(tap_receiver|lane[01]_control)$} $unit] && [dict exists $unit_cells $unit]} {
    dict set centres spare_$unit [cells_centre [dict get $unit_cells $unit]]
  }
}
foreach lane {0 1} {
  set registers {}
  foreach cell [get_fanin -to [get_ports out${lane}_*] -flat -only_cells -startpoints_only] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    miss "no output registers of lane $lane"
    continue
  }
  dict set centres spare_lane${lane}_output [cells_centre $registers]
}
dict for {island centre} $centres {
  if {![dict exists $island_boxes $island]} {
    continue
  }
  set distance [expr {[island_distance {*}$centre] / $dbu}]
  puts [format "%s: %s lies %.1f um from the centre it serves" $check_name $island $distance]
  if {$distance > $reach_centre} {
    miss [format "island %s lies %.1f um from the centre it serves, over %.1f um" $island $distance $reach_centre]
  }
}

# Trace a clock pin to its branch
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate ne ""} {
        return "below two clock gates"
      }
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "driven by $master"
    }
  }
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set root [[lindex [$net getBTerms] 0] getName]
  if {$root eq "reg_clk" && $gate eq ""} {
    return register
  }
  if {$root eq "core_clk" && $gate eq ""} {
    return core
  }
  if {$root eq "core_clk" && [regexp {^lane([01])_gate/} $gate -> lane]} {
    return lane$lane
  }
  return "$root through $gate"
}

# Check the pins of every spare
# The flops are held once the clock tree is built, since the builder stops
# on a held flop.
set tree_built [own_clock_tree_built]
set used_seen [dict create]
set used_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set island ""
  dict for {prefix clocks} $islands_planned {
    if {[string first ${prefix}_ $name] == 0} {
      set island $prefix
    }
  }
  if {$island eq ""} {
    continue
  }
  set kind [master_kind $inst]
  set listed [dict exists $used_listed $name]
  set used 0
  if {$listed} {
    dict set used_seen $name 1
    if {[string match TIE* $kind]} {
      miss "$used_file lists the tie cell $name"
    }
  }
  if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
    miss "$name is [[$inst getMaster] getName], not of the planned LVT flavour"
  }
  if {![$inst isDoNotTouch] && (![string match SDF* $kind] || $tree_built)} {
    miss "$name is not held from the repairs (dont_touch)"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match TIE* $kind]} {
        if {$net eq "NULL"} {
          miss "$name/$pin drives no net"
          continue
        }
        set loads 0
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          set load_name [[$load getInst] getName]
          if {[string first ${island}_ $load_name] != 0} {
            miss "[$net getName] of $island also ties $load_name"
          }
        }
        if {[llength [$net getBTerms]]} {
          miss "[$net getName] of $island reaches a port"
        }
        if {$loads > $tie_loads} {
          miss "[$net getName] ties $loads inputs, over $tie_loads"
        }
        if {$kind eq "TIEHIx1" && $loads} {
          miss "the tie-high net [$net getName] of $island is loaded"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
        if {!$listed} {
          miss "$name/$pin drives a load"
        }
      } elseif {$listed} {
        miss "$name/$pin drives nothing, though $used_file lists $name"
      }
      continue
    }
    if {$pin eq "CLK"} {
      set branch [clock_branch $iterm]
      set index [lindex [regexp -inline {_flop_(\d+)$} $name] 1]
      set planned [lindex [dict get $islands_planned $island] $index]
      if {$branch ne $planned} {
        miss "$name is clocked from $branch, the plan $planned"
      }
      continue
    }
    if {$net eq "NULL"} {
      miss "$name/$pin is unconnected"
      set used 1
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      miss "$name/$pin is tied to the rail [$net getName]"
      set used 1
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string first ${island}_tie_ [[$driver getInst] getName]] != 0 ||
        ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set used 1
      if {!$listed} {
        miss "$name/$pin is not on a tie-low cell of $island"
      }
    }
    if {$listed} {
      if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
        miss "$name/$pin is on [$net getName], which nothing drives"
      } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        miss "$name/$pin is still tied to [[$driver getInst] getName], though $used_file lists $name"
      }
    }
  }
  if {$used} {
    incr used_count
    if {$used_file ne "" && !$listed} {
      miss "$name is used, but $used_file does not list it"
    }
  }
}
dict for {name flag} $used_listed {
  if {![dict exists $used_seen $name]} {
    miss "$used_file lists $name, which is no spare of $database"
  }
}
if {$used_file ne ""} {
  puts "$check_name: $used_count spares used, [dict size $used_listed] listed in $used_file"
}

# Check the metal revision pairs
if {[llength $revision_paths] != 1} {
  miss "expected one metal revision, found [llength $revision_paths]"
}
set read_value 0
foreach path $revision_paths {
  for {set bit 0} {$bit < $width} {incr bit} {
    set want [expr {($planned_value >> $bit) & 1}]
    set cells [revision_cells $block $path $bit]
    foreach kind {high low} {
      if {![dict exists $cells $kind]} {
        miss "revision bit $bit has no tie_$kind cell"
        continue
      }
      set inst [dict get $cells $kind]
      if {![$inst isPlaced] || ![$inst isDoNotTouch]} {
        miss "revision bit $bit's tie_$kind cell is not placed and held"
      }
    }
    if {[dict size $cells] != 2} {
      continue
    }
    set high_box [[dict get $cells high] getBBox]
    set low_box [[dict get $cells low] getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
      miss "revision bit $bit's tie cells do not abut in one row"
    }
    set loaded {}
    dict for {kind inst} $cells {
      foreach load [revision_loads $inst] {
        lappend loaded $kind
        if {[string first registers/ [[$load getInst] getName]] != 0} {
          miss "revision bit $bit drives [[$load getInst] getName] outside the register block"
        }
      }
    }
    set loaded [lsort -unique $loaded]
    if {[llength $loaded] != 1} {
      miss "revision bit $bit is wired to [llength $loaded] tie cells"
      continue
    }
    set have [expr {$loaded eq "high" ? 1 : 0}]
    set read_value [expr {$read_value | ($have << $bit)}]
    if {$have != $want} {
      miss "revision bit $bit is wired to tie_$loaded, the RTL gives $want"
    }
  }
}
puts [format "%s: metal revision wired to 0x%X, the RTL gives 0x%s" $check_name $read_value $value]

puts "FIGURE spare_cells $spare_count"
puts [format "FIGURE spare_area_um2 %.1f" $spare_area]
if {[llength $failures]} {
  own_fail "[llength $failures] misses"
}
set used_note ""
if {$used_file ne ""} {
  set used_note ", [dict size $used_listed] of them used as $used_file lists"
}
puts "$check_name: PASS, [dict size $island_boxes] islands and $spare_count spare cells as planned$used_note, unchanged since $reference"
