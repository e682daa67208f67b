# Spare cells and the metal revision

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Mix of one island
# The kit has no multiplexer cell, so AO22 with an inverter on the select
# serves as one.
set spare_gates {
  NAND2x1 3  NOR2x1 3  INVx1 2  INVx2 1  NAND3x1 1  NOR3x1 1
  XOR2x1 1  XNOR2x1 1  AOI21x1 1  OAI21x1 1  AOI22x1 1  AO22x1 1
  BUFx2 1  BUFx4 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_island 2
set tie_loads 12
set island_width_sites 60
set loop_clearance 2.0
set island_spacing 1.0
set search_radius 25.0

# Grid of the bins that an island may cover
# A bin is four sites wide and one row high. It is blocked where no row
# lies, under every fixed cell and macro halo, in the SRAM channels, within
# the loop clearance of the precoders' loop cells and, for islands outside
# it, in the register block's fence.
set bin_width [expr {4 * $site_width}]
set core_x [$core xMin]
set core_y [$core yMin]
set bin_columns [expr {[$core dx] / $bin_width}]
set bin_rows [expr {[$core dy] / $row_height}]

proc bin_range {x_min y_min x_max y_max} {
  global core_x core_y bin_width row_height bin_columns bin_rows
  set first_column [expr {max(0, int(floor(double($x_min - $core_x) / $bin_width)))}]
  set last_column [expr {min($bin_columns - 1, int(ceil(double($x_max - $core_x) / $bin_width)) - 1)}]
  set first_row [expr {max(0, int(floor(double($y_min - $core_y) / $row_height)))}]
  set last_row [expr {min($bin_rows - 1, int(ceil(double($y_max - $core_y) / $row_height)) - 1)}]
  return [list $first_column $first_row $last_column $last_row]
}

proc mark_bins {grid_name value x_min y_min x_max y_max} {
  upvar #0 $grid_name grid
  lassign [bin_range $x_min $y_min $x_max $y_max] first_column first_row last_column last_row
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set grid($column,$row) $value
    }
  }
}

array set blocked {}
for {set row 0} {$row < $bin_rows} {incr row} {
  for {set column 0} {$column < $bin_columns} {incr column} {
    set blocked($column,$row) 1
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [bin_range [$box xMin] [$box yMin] [$box xMax] [$box yMax]] first_column row_index last_column
  set inner_first [expr {int(ceil(double([$box xMin] - $core_x) / $bin_width))}]
  set inner_last [expr {int(floor(double([$box xMax] - $core_x) / $bin_width)) - 1}]
  for {set column $inner_first} {$column <= $inner_last} {incr column} {
    set blocked($column,$row_index) 0
  }
}

set um [expr {double($dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round(1.0 * $dbu) : 0}]
  mark_bins blocked 1 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Block the bank channels
set banks [dict create]
foreach entry [sram_instances] {
  lassign $entry inst lane bank
  dict set banks $lane,$bank [$inst getBBox]
}
foreach lane {0 1} {
  foreach pair {0 1} {
    set left [dict get $banks $lane,[expr {2 * $pair}]]
    set right [dict get $banks $lane,[expr {2 * $pair + 1}]]
    if {[$left xMin] > [$right xMin]} {
      lassign [list $right $left] left right
    }
    set channel [list [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
      [$right xMin] [expr {max([$left yMax], [$right yMax])}]]
    mark_bins blocked 1 {*}$channel
  }
}

# Block the precoders' loop cells
# The loop cells are the fan-in of the loop registers back to the registers
# that start it, so an island never lengthens a loop wire.
set loop_cells 0
set clearance [expr {round($loop_clearance * $dbu)}]
foreach precoder [module_instances thp_precoder*] {
  set loop_registers [get_cells [list $precoder/y_loop*_reg $precoder/y_fanout*_reg \
    $precoder/d_sum*_reg $precoder/d_carry*_reg]]
  set loop_inputs [get_pins -of_objects $loop_registers -filter "direction == input"]
  foreach cell [concat [get_fanin -to $loop_inputs -flat -only_cells] $loop_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    mark_bins blocked 1 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    incr loop_cells
  }
}
puts "spares: $loop_cells precoder loop cells kept clear"

# Keep the register block's fence for its own islands
set fence [[$block findRegion register_block] getBoundaries]
set fence [lindex $fence 0]
array set outside_fence [array get blocked]
mark_bins outside_fence 1 [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]
array set inside_fence {}
for {set row 0} {$row < $bin_rows} {incr row} {
  for {set column 0} {$column < $bin_columns} {incr column} {
    set inside_fence($column,$row) 1
  }
}
lassign [bin_range [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] first_column first_row last_column last_row
for {set row $first_row} {$row <= $last_row} {incr row} {
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set inside_fence($column,$row) $blocked($column,$row)
  }
}

# Find the clock nets of the spare flops
set lane_gates [module_instances thp_clock_gate*]
set clock_nets [dict create]
foreach path $lane_gates {
  regexp {lane([01])} $path -> lane
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] == 0 && [string match ICG* [[$inst getMaster] getName]]} {
      dict set clock_nets lane$lane [[$inst findITerm GCLK] getNet]
      dict set clock_nets core [[$inst findITerm CLK] getNet]
    }
  }
}
dict set clock_nets register [[$block findBTerm reg_clk] getNet]
foreach name {lane0 lane1 core register} {
  if {![dict exists $clock_nets $name] || [dict get $clock_nets $name] eq "NULL"} {
    error "spares: no $name clock net"
  }
}

# Measure the cells of one island
set masters {}
dict for {gate count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [string tolower $gate]_$index [[ord::get_db] findMaster ${gate}_ASAP7_75t_L]
  }
}
set inputs 0
foreach {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
incr inputs [expr {3 * $spare_flops_per_island}]
set tie_count [expr {($inputs + $tie_loads - 1) / $tie_loads}]
set tie_low_master [[ord::get_db] findMaster $tie_low_cell]
set tie_high_master [[ord::get_db] findMaster $tie_high_cell]
set flop_master [[ord::get_db] findMaster $spare_flop]
set island_sites 0
foreach {name master} $masters {
  incr island_sites [expr {[$master getWidth] / $site_width}]
}
incr island_sites [expr {$spare_flops_per_island * [$flop_master getWidth] / $site_width}]
incr island_sites [expr {$tie_count * [$tie_low_master getWidth] / $site_width + [$tie_high_master getWidth] / $site_width}]
set island_rows [expr {int(ceil(double($island_sites) / ($island_width_sites - 12)))}]
set island_columns [expr {$island_width_sites / 4}]
puts "spares: [expr {[llength $masters] / 2 + $spare_flops_per_island + $tie_count + 1}] cells an island,\
 $island_sites sites in $island_rows rows"

# List the offsets of a search, nearest first
set offsets {}
set reach_columns [expr {int($search_radius * $dbu / $bin_width)}]
set reach_rows [expr {int($search_radius * $dbu / $row_height)}]
for {set row [expr {-$reach_rows}]} {$row <= $reach_rows} {incr row} {
  for {set column [expr {-$reach_columns}]} {$column <= $reach_columns} {incr column} {
    set distance [expr {hypot($column * $bin_width, $row * $row_height)}]
    if {$distance <= $search_radius * $dbu} {
      lappend offsets [list $distance $column $row]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

proc box_free {grid_name column row} {
  upvar #0 $grid_name grid
  global island_columns island_rows
  for {set dy 0} {$dy < $island_rows} {incr dy} {
    for {set dx 0} {$dx < $island_columns} {incr dx} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists grid($key)] || $grid($key)} {
        return 0
      }
    }
  }
  return 1
}

# Find a free island box nearest a point
proc find_island {grid_name x y} {
  global core_x core_y bin_width row_height island_columns island_rows offsets
  set column [expr {int(round(($x - $core_x) / $bin_width - $island_columns / 2.0))}]
  set row [expr {int(round(($y - $core_y) / $row_height - $island_rows / 2.0))}]
  foreach offset $offsets {
    lassign $offset distance dx dy
    if {[box_free $grid_name [expr {$column + $dx}] [expr {$row + $dy}]]} {
      return [list [expr {$column + $dx}] [expr {$row + $dy}]]
    }
  }
  return {}
}

# Centre of the cells under an instance path
proc cells_centre {paths} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach path $paths {
      if {[string first $path/ $name] == 0} {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "spares: no cells under $paths"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Centre of the registers that drive a lane's output ports
proc output_registers_centre {lane} {
  set x 0.0
  set y 0.0
  set count 0
  foreach cell [get_fanin -to [get_ports out${lane}_*] -flat -only_cells -startpoints_only] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  if {!$count} {
    error "spares: no output registers for lane $lane"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Plan the islands
# A six by four grid covers the core. A grid point on a bank pair gets its
# island at the nearest free place within the search radius, or none where
# the pair holds no other logic that far around. The register block gets two islands
# in its fence, the tap receiver and each lane control one at their centres,
# and each lane one beside its output registers. A grid island's flops are
# on the gated branch of its lane's half, whose registers surround it. A
# free-branch flop in the corners made a leaf that spanned the core.
set islands {}
set grid_columns 6
set grid_rows 4
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    set lane [expr {$y > $core_mid_y ? 0 : 1}]
    lappend islands [list spare_grid_${column}_$row $x $y outside_fence [list lane$lane lane$lane]]
  }
}
set fence_y [expr {([$fence yMin] + [$fence yMax]) / 2.0}]
foreach {name share} {west 0.25 east 0.75} {
  set x [expr {[$fence xMin] + $share * [$fence getDX]}]
  lappend islands [list spare_registers_$name $x $fence_y inside_fence {register register}]
}
set tap_paths [module_instances thp_tap_rx*]
lassign [cells_centre $tap_paths] x y
lappend islands [list spare_tap_receiver $x $y outside_fence {core core}]
foreach path [lsort [module_instances thp_lane_ctrl*]] {
  regexp {lane([01])} $path -> lane
  lassign [cells_centre [list $path]] x y
  lappend islands [list spare_lane${lane}_control $x $y outside_fence {core core}]
}
foreach lane {0 1} {
  lassign [output_registers_centre $lane] x y
  lappend islands [list spare_lane${lane}_output $x $y outside_fence [list lane$lane lane$lane]]
}

# Place each island and tie its inputs
set register_group [$block findGroup register_block]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set spare_cells 0
set spare_area 0.0
set placed_islands 0
foreach island $islands {
  lassign $island prefix x y grid_name clocks
  set place [find_island $grid_name $x $y]
  if {![llength $place] && [string match spare_grid_* $prefix]} {
    puts [format "spares: %s gets no island, no room within %.0f um of (%.2f, %.2f)" $prefix \
      $search_radius [expr {$x / $um}] [expr {$y / $um}]]
    continue
  }
  if {![llength $place]} {
    error "spares: no room for $prefix within $search_radius um of ([expr {$x / $um}], [expr {$y / $um}])"
  }
  lassign $place column row
  incr placed_islands
  foreach grid {blocked outside_fence inside_fence} {
    mark_bins $grid 1 [expr {$core_x + $column * $bin_width - round($island_spacing * $dbu)}] \
      [expr {$core_y + $row * $row_height - round($island_spacing * $dbu)}] \
      [expr {$core_x + ($column + $island_columns) * $bin_width + round($island_spacing * $dbu)}] \
      [expr {$core_y + ($row + $island_rows) * $row_height + round($island_spacing * $dbu)}]
  }

  # Create the cells
  set cells {}
  foreach {name master} $masters {
    lappend cells [odb::dbInst_create $block $master ${prefix}_$name]
  }
  set flops {}
  foreach clock $clocks {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop_[llength $flops]]
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    lappend flops $flop
  }
  set ties {}
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend ties [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low_$index]
  }
  set tie_high [odb::dbInst_create $block $tie_high_master ${prefix}_tie_high]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie_high findITerm H] connect $high_net

  # Tie every input low, twelve to a tie cell
  set low_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [regsub {_tie_low_} [$tie getName] _low_]]
    [$tie findITerm L] connect $net
    lappend low_nets $net
  }
  set loads 0
  foreach cell [concat $cells $flops] {
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
        continue
      }
      $iterm connect [lindex $low_nets [expr {$loads / $tie_loads}]]
      incr loads
    }
  }

  # Pack the cells row by row, ties first in each row
  set row_cells [lrepeat $island_rows {}]
  set row_sites [lrepeat $island_rows 0]
  set order [concat $ties [list $tie_high] $flops $cells]
  set index 0
  foreach cell $order {
    set width [expr {[[$cell getMaster] getWidth] / $site_width}]
    set target -1
    for {set tried 0} {$tried < $island_rows} {incr tried} {
      set candidate [expr {($index + $tried) % $island_rows}]
      if {[lindex $row_sites $candidate] + $width <= $island_width_sites} {
        set target $candidate
        break
      }
    }
    if {$target < 0} {
      error "spares: $prefix does not fit in $island_rows rows of $island_width_sites sites"
    }
    set left [lindex $row_sites $target]
    set cell_x [expr {$core_x + $column * $bin_width + $left * $site_width}]
    set cell_y [expr {$core_y + ($row + $target) * $row_height}]
    set orient R0
    foreach db_row [$block getRows] {
      set box [$db_row getBBox]
      if {[$box yMin] == $cell_y && [$box xMin] <= $cell_x && [$box xMax] > $cell_x} {
        set orient [$db_row getOrient]
      }
    }
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    lset row_sites $target [expr {$left + $width}]
    incr index
    if {$grid_name eq "inside_fence"} {
      $register_group addInst $cell
    }
    incr spare_cells
    set spare_area [expr {$spare_area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $dbu / $dbu}]
  }

  # Connect the supplies before the cells are held
  # global_connect passes over dont_touch cells.
  foreach cell $order {
    foreach iterm [$cell getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect $power_net }
        GROUND { $iterm connect $ground_net }
      }
    }
  }

  # Leave the spares to later metal changes
  # The flops stay free of dont_touch, since the clock tree builder stops
  # on one (ODB-0370). The clock tree stage marks them once it is built.
  foreach cell [concat $ties [list $tie_high] $cells] {
    $cell setDoNotTouch 1
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  puts [format "spares: %s at (%.2f, %.2f) um, %d cells, flops on %s" $prefix \
    [expr {($core_x + $column * $bin_width) / $um}] [expr {($core_y + $row * $row_height) / $um}] \
    [llength $order] [join $clocks ", "]]
}
puts [format "spares: %d islands, %d cells, %.1f um2" $placed_islands $spare_cells $spare_area]

# Place each revision bit's tie pair side by side
# The pair goes where the placer put the loaded cell, so the bit's wire is
# unchanged and a stepping only moves its via to the other cell.
foreach path [module_instances thp_metal_revision*] {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $path/ $name] == 0 &&
        [regexp {/field_bit\\?\[(\d+)\\?\]\.tie_(high|low)$} $name -> bit kind]} {
      dict set pairs $bit $kind $inst
    }
  }
  if {[dict size $pairs] == 0} {
    error "spares: no revision tie cells under $path"
  }
  set index 0
  lassign [cells_centre [list $path]] x y
  set grid_name [expr {[string match registers* $path] ? "inside_fence" : "outside_fence"}]
  set saved [list $island_columns $island_rows]
  set island_columns 4
  set island_rows [dict size $pairs]
  set place [find_island $grid_name $x $y]
  lassign $saved island_columns island_rows
  if {![llength $place]} {
    error "spares: no room for the revision ties of $path"
  }
  lassign $place column row
  dict for {bit kinds} [lsort -stride 2 -integer -index 0 $pairs] {
    set left 0
    set cell_y [expr {$core_y + ($row + $index) * $row_height}]
    foreach kind {high low} {
      if {![dict exists $kinds $kind]} {
        error "spares: revision bit $bit of $path has no tie_$kind cell"
      }
      set cell [dict get $kinds $kind]
      set orient R0
      set cell_x [expr {$core_x + $column * $bin_width + $left * $site_width}]
      foreach db_row [$block getRows] {
        set box [$db_row getBBox]
        if {[$box yMin] == $cell_y && [$box xMin] <= $cell_x && [$box xMax] > $cell_x} {
          set orient [$db_row getOrient]
        }
      }
      $cell setOrient $orient
      $cell setLocation $cell_x $cell_y
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
      incr left [expr {[[$cell getMaster] getWidth] / $site_width}]
    }
    incr index
  }
  mark_bins blocked 1 [expr {$core_x + $column * $bin_width}] [expr {$core_y + $row * $row_height}] \
    [expr {$core_x + ($column + 4) * $bin_width}] [expr {$core_y + ($row + $index) * $row_height}]
  puts [format "spares: revision ties of %s at (%.2f, %.2f) um, %d bits" $path \
    [expr {($core_x + $column * $bin_width) / $um}] [expr {($core_y + $row * $row_height) / $um}] $index]
}
