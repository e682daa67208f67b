# Pollux-THP clock tree

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage place
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Model clock wires on M5
# The platform's clock wire model (51 ohm/um) suits the lower layers and
# overstates the insertion delay that the builder plans for.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The builder would give the macros a tree of their own, clocked well ahead
# of the flops around them, which costs hundreds of hold buffers. They are
# hung on the register tree once it is built.
set sram_clocks {}
foreach entry [sram_instances] {
  set pin [[lindex $entry 0] findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Take the spare flops off the tree too
# Left on it, a spare in an island far from the other sinks of its branch
# made the builder draw a leaf across half the core, whose pins reached 73 ps
# of slew at TT. Each is hung on a leaf of its own branch once it is built.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    lappend spare_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Find the leaf of a clock nearest a pin
# A leaf is a net below the pin's old clock net, through buffers, that drives
# flops. The builder's dummy loads drive nothing and are passed over, and a
# clock gate below the net starts another branch.
proc nearest_leaf {pin root} {
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        set drives_flops 1
      }
    }
    if {!$drives_flops} {
      continue
    }
    set driver_box [[$net getFirstOutput] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$root getName] for [[$pin getInst] getName]"
  }
  return [list $best $best_distance]
}

# Give each SRAM a buffer of its own beside its clock pin
# The buffer repeats the nearest leaf's buffer from the same feed, so the
# SRAM is clocked with that leaf's flops. Hung on the leaf itself, a pin 17 um
# away shared a leaf with the other bank of its pair, and the leaf's flops
# reached 70 ps of clock slew at TT.
set sram_buffers 0
foreach {pin root} $sram_clocks {
  lassign [nearest_leaf $pin $root] leaf distance
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set master [$leaf_buffer getMaster]
  set gap [expr {round(2.0 * $dbu)}]
  if {[$pin_box xMax] >= [$macro_box xMax]} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  incr sram_buffers
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_buffers]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "sram clock: %s on %s, a %s fed like %s, %.1f um from it" [[$pin getInst] getName] \
    [$buffer getName] [$master getName] [$leaf getName] [expr {double($distance) / $dbu}]]
}

# Hang each spare flop on the nearest leaf of its own clock
foreach {pin root} $spare_clocks {
  lassign [nearest_leaf $pin $root] leaf distance
  $pin connect $leaf
  puts [format "spare clock: %s on %s, %.1f um from its buffer" [[$pin getInst] getName] [$leaf getName] \
    [expr {double($distance) / $dbu}]]
}

# Propagate the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# List the clock pins of the registers that ports reach or that drive ports
proc port_register_pins {} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk reg_clk core_rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [file dirname [get_full_name [get_property $path endpoint]]]/CLK 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set found [file dirname $name]/CLK 1
    }
  }
  return [dict keys $found]
}

# Give the latency of a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times core_clk slow]
}

# Bring the core_clk port registers to the mean arrival
# The builder balances each gated branch on its own, and the ingress
# registers in the far north-west corner came out up to 80 ps after the
# mean. A late group is moved to a buffer of its own fed from higher in the
# tree, and an early group gets a buffer in front.
set port_target 25e-12
set moved 0
set last_worst 1.0
foreach round {1 2 3} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  set mean [dict get $means slow]
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [list [dict get $corners slow] $pin]
  }
  set late [dict create]
  set early [dict create]
  set worst 0.0
  foreach name [port_register_pins] {
    if {![dict exists $latency $name]} {
      continue
    }
    lassign [dict get $latency $name] time pin
    set offset [expr {$time - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    if {$offset > $port_target} {
      dict lappend late $net [list $iterm $offset]
    } elseif {$offset < -$port_target} {
      dict lappend early $net [list $iterm $offset $pin]
    }
  }
  puts [format "port registers, round %d: mean %.1f ps at SS, worst offset %.1f ps, %d late and %d early leaves" \
    $round [expr {$mean * 1e12}] [expr {$worst * 1e12}] [dict size $late] [dict size $early]]
  if {(![dict size $late] && ![dict size $early]) || $worst >= $last_worst} {
    break
  }
  set last_worst $worst

  dict for {net_name entries} $late {
    set net [$block findNet $net_name]
    set offset 0.0
    set x 0
    set y 0
    foreach entry $entries {
      lassign $entry iterm reg_offset
      set offset [expr {max($offset, $reg_offset)}]
      lassign [[$iterm getInst] getLocation] reg_x reg_y
      incr x $reg_x
      incr y $reg_y
    }
    set x [expr {$x / [llength $entries]}]
    set y [expr {$y / [llength $entries]}]

    # Walk up the buffers above the leaf and pick the buffer input net
    # whose arrival saves the offset
    # A new buffer on that net repeats the leaf's own stage, so it saves
    # what the stages in between take.
    set leaf_driver [[$net getFirstOutput] getInst]
    set start [slow_arrival [get_pins [$leaf_driver getName]/A]]
    set choice ""
    set choice_error $offset
    set driver $leaf_driver
    while 1 {
      set above_driver [[[$driver findITerm A] getNet] getFirstOutput]
      if {$above_driver eq "NULL" || ![string match BUF* [[[$above_driver getInst] getMaster] getName]]} {
        break
      }
      set driver [$above_driver getInst]
      set saved [expr {$start - [slow_arrival [get_pins [$driver getName]/A]]}]
      if {abs($offset - $saved) < $choice_error} {
        set choice [[$driver findITerm A] getNet]
        set choice_error [expr {abs($offset - $saved)}]
      }
    }
    if {$choice eq ""} {
      puts "port registers: no net above $net_name saves [format %.1f [expr {$offset * 1e12}]] ps"
      continue
    }

    incr moved
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_port_$moved]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block clknet_port_$moved]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect $choice
    [$buffer findITerm Y] connect $port_net
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $port_net
    }
    puts [format "port registers: %d on %s, %.1f ps late, moved to %s under %s" [llength $entries] $net_name \
      [expr {$offset * 1e12}] [$buffer getName] [$choice getName]]
  }

  # Refresh the parasitics that the odb edits above left stale, or
  # insert_buffer stops with EST-0104
  estimate_parasitics -placement

  dict for {net_name entries} $early {
    set offset 0.0
    set loads {}
    foreach entry $entries {
      lassign $entry iterm reg_offset pin
      set offset [expr {min($offset, $reg_offset)}]
      lappend loads $pin
    }
    incr moved
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $loads \
      -buffer_name clkbuf_port_$moved -net_name clknet_port_$moved
    puts [format "port registers: %d on %s, %.1f ps early, behind clkbuf_port_%d" [llength $loads] $net_name \
      [expr {-$offset * 1e12}] $moved]
  }

  detailed_placement
  estimate_parasitics -placement
}

# Delay reg_clk to the mean arrival of core_clk
# In shift both clocks come from the tester and every crossing is timed as
# synchronous. With the short reg_clk tree, each core_clk synchronizer
# stage behind a register of the register block missed hold by the
# difference of the two insertion delays.
set core_mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
set register_mean [dict get [lindex [::clock_arrival::measure reg_clk] 2] slow]
set stage_delay 24e-12
set stages [expr {int(round(($core_mean - $register_mean) / $stage_delay))}]
set clock_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set delay_x [expr {double([$clock_box xMin]) / $dbu}]
set delay_y [expr {double([$core yMax]) / $dbu - 2.0}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets reg_clk] -location [list $delay_x $delay_y] \
    -buffer_name clkbuf_register_delay -net_name clknet_register_delay
}
detailed_placement
estimate_parasitics -placement
set register_mean [dict get [lindex [::clock_arrival::measure reg_clk] 2] slow]
puts [format "reg_clk: %d delay stages, mean arrival %.1f ps at SS against %.1f ps for core_clk" $stages \
  [expr {$register_mean * 1e12}] [expr {$core_mean * 1e12}]]

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Hold the spare flops now that the tree is built
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops held"

# Time the balanced tree
# Port delays count from the registers' mean clock arrival, so the
# constraints are read again once the tree is final.
read_constraints func
estimate_parasitics -placement
report_stage cts_built

# Repair setup, then hold at both corners
# scan_en is freed for the hold repair, so that the scan-in paths of shift
# are repaired too.
repair_timing -setup -repair_tns 100 -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

check_macros
check_supplies
check_constrained

report_stage cts
save_stage cts
