# Pollux-THP metal revision 1

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
package require struct::set

set base_dir $::env(BASE_DIR)
file mkdir $build_dir
set reports $build_dir/reports
file mkdir $reports
read_db $base_dir/final.odb
set_wire_models
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Keep every cell's master and place, to compare at the end
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Netlist queries
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return [expr {[llength [$inst getITerms]] > 0 && ![llength [input_pins $inst]]}]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers and ports that a net depends on
proc support {net} {
  global support_memo
  set name [$net getName]
  if {[info exists support_memo($name)]} {
    return $support_memo($name)
  }
  set inst [driver $net]
  if {$inst eq "NULL"} {
    set result [list port:$name]
  } elseif {[is_register $inst]} {
    set result [list [$inst getName]]
  } else {
    set result {}
    foreach iterm [input_pins $inst] {
      lappend result {*}[support [$iterm getNet]]
    }
    set result [lsort -unique $result]
  }
  set support_memo($name) $result
  return $result
}

# Registers whose data a net reaches
proc reaches {net} {
  set found {}
  set pending [list $net]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {![info exists seen([$inst getName])]} {
        set seen([$inst getName]) 1
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Find the count bits of each counter
# Each bit is a scan flip-flop with an inverted output. The true level of
# the top bit comes from the inverter that drives the register block's
# synchronizer.
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string match core_reset_sync/* [$inst getName]] && [is_register $inst]} {
    lappend reset_registers [$inst getName]
  }
}
if {![llength $reset_registers]} {
  error "metal1: no core reset synchronizer registers"
}

set counters {dropped replaced}
foreach counter $counters {
  set flops {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [$block findInst "tap_receiver/${counter}_gray\\\[$bit\\\]_reg"]
    if {$flop eq "NULL"} {
      error "metal1: no register for bit $bit of $counter"
    }
    set inverted [[$flop findITerm QN] getNet]
    dict set count $counter inverted $bit $inverted
    lappend flops $flop
  }
  set top_inverted [dict get $count $counter inverted 7]
  set top_true NULL
  foreach iterm [loads $top_inverted] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set top_true [output_net [$iterm getInst]]
    }
  }
  if {$top_true eq "NULL"} {
    error "metal1: no true level of bit 7 of $counter"
  }
  dict set count $counter top $top_true
  dict set count $counter flops $flops
  set names {}
  foreach flop $flops {
    lappend names [$flop getName]
  }
  dict set count $counter names $names
  lassign [centre $flops] x y
  puts "metal1: $counter count bits around ([um $x], [um $y]) um, bit 7 true on [$top_true getName]"
}

# Find the gates that form each counter's enable
# Synthesis folded the enable into the next-state logic of every bit, so
# no enable net or clock gate exists. The enable is formed by the gates of
# the count bits' input cone that depend on no count bit and that feed, by
# buffers and inverters alone, gates that do. Each such gate must reach the
# counter's own bits only.
set accept_registers [list tap_receiver/word_valid_reg tap_receiver/discard_reg]
foreach counter $counters {
  set names [dict get $count $counter names]
  set cone {}
  set pending {}
  foreach flop [dict get $count $counter flops] {
    lappend pending [[$flop findITerm D] getNet]
  }
  array unset visited
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set inst [driver $net]
    if {$inst eq "NULL" || [is_register $inst] || [info exists visited([$inst getName])]} {
      continue
    }
    set visited([$inst getName]) 1
    lappend cone $inst
    foreach iterm [input_pins $inst] {
      lappend pending [$iterm getNet]
    }
  }

  set forming {}
  foreach inst $cone {
    if {[is_repeater $inst]} {
      continue
    }
    set inputs [support [output_net $inst]]
    if {[llength [::struct::set intersect $inputs $names]] || ![llength [::struct::set difference $inputs $reset_registers]]} {
      continue
    }
    set frontier 0
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [loads $net] {
        set load [$iterm getInst]
        if {[is_register $load]} {
          set frontier 1
        } elseif {[is_repeater $load] && ![llength [::struct::set intersect [support [output_net $load]] $names]]} {
          lappend pending [output_net $load]
        } elseif {[llength [::struct::set intersect [support [output_net $load]] $names]]} {
          set frontier 1
        }
      }
    }
    if {!$frontier} {
      continue
    }
    set reached [reaches [output_net $inst]]
    foreach pin $reached {
      if {[lsearch -exact $names [file dirname $pin]] < 0} {
        error "metal1: enable gate [$inst getName] of $counter also reaches $pin"
      }
    }
    lappend forming $inst
  }
  if {[llength $forming] != 2} {
    error "metal1: [llength $forming] gates form the enable of $counter, not one of each polarity"
  }

  # Find the accept term on each forming gate
  # The enable is accept (word_valid and not discard) and terms that do not
  # depend on it, so gating that term with the match gates the enable in
  # both polarities.
  set gated {}
  foreach inst $forming {
    set terms {}
    foreach iterm [input_pins $inst] {
      set inputs [support [$iterm getNet]]
      if {[lsort $inputs] eq [lsort $accept_registers]} {
        lappend terms $iterm
      } elseif {[llength [::struct::set intersect $inputs $accept_registers]]} {
        error "metal1: [$inst getName]/[[$iterm getMTerm] getName] mixes the accept term with others"
      }
    }
    if {[llength $terms] != 1} {
      error "metal1: [$inst getName] takes the accept term on [llength $terms] pins"
    }
    set term [lindex $terms 0]
    set kind [[[driver [$term getNet]] getMaster] getName]
    if {[string match AND2* $kind]} {
      set polarity true
    } elseif {[string match NAND2* $kind]} {
      set polarity inverted
    } else {
      error "metal1: the accept term of [$inst getName] comes from $kind"
    }
    dict set accept $polarity [$term getNet]
    lappend gated [list $term $polarity]
    puts "metal1: $counter enable formed by [$inst getName] ([[$inst getMaster] getName]),\
      accept term $polarity on [[$term getMTerm] getName] ([[$term getNet] getName])"
  }
  dict set count $counter gated $gated
  dict set count $counter forming $forming
}

# Find the accept term's true level beside its inverted one
if {![dict exists $accept true]} {
  set nand [driver [dict get $accept inverted]]
  set inputs {}
  foreach iterm [input_pins $nand] {
    lappend inputs [[$iterm getNet] getName]
  }
  foreach iterm [loads [[lindex [input_pins $nand] 0] getNet]] {
    set inst [$iterm getInst]
    set others {}
    foreach pin [input_pins $inst] {
      lappend others [[$pin getNet] getName]
    }
    if {[string match AND2* [[$inst getMaster] getName]] && [lsort $others] eq [lsort $inputs]} {
      dict set accept true [output_net $inst]
    }
  }
  if {![dict exists $accept true]} {
    error "metal1: no true level of the accept term beside [$nand getName]"
  }
}
puts "metal1: accept term on [[dict get $accept true] getName], inverted on [[dict get $accept inverted] getName]"

# List the free spare gates of every island
# A spare is free while each input sits on a tie-low net of its island and
# its output drives nothing.
set islands [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_.+)_([a-z0-9]+x[0-9p]+)_([0-9]+)$} $name -> island kind index] ||
      [string match *_tie_* $name] || [string match *_flop_* $name]} {
    continue
  }
  set free 1
  foreach iterm [input_pins $inst] {
    set tie [driver [$iterm getNet]]
    if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]] ||
        ![string match ${island}_tie_low_* [$tie getName]]} {
      set free 0
    }
  }
  set out [output_net $inst]
  if {$out ne "NULL" && [llength [loads $out]]} {
    set free 0
  }
  if {$free} {
    dict lappend islands $island $inst
  }
}
puts "metal1: [dict size $islands] islands with free spare gates"

# Take the free gates of some kinds from the nearest island that has them
proc take_spares {kinds x y} {
  global islands
  set best ""
  set best_distance 0
  dict for {island cells} $islands {
    set chosen {}
    set left $cells
    foreach kind $kinds {
      set index [lsearch -glob -index 0 [lmap cell $left {list [[$cell getMaster] getName] $cell}] ${kind}_*]
      if {$index < 0} {
        set chosen {}
        break
      }
      lappend chosen [lindex $left $index]
      set left [lreplace $left $index $index]
    }
    if {![llength $chosen]} {
      continue
    }
    lassign [centre $cells] island_x island_y
    set distance [expr {abs($island_x - $x) + abs($island_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $island
      set best_distance $distance
      set best_chosen $chosen
      set best_left $left
    }
  }
  if {$best eq ""} {
    error "metal1: no island holds $kinds"
  }
  dict set islands $best $best_left
  puts "metal1: took [llength $kinds] gates of $best, [um $best_distance] um away"
  return $best_chosen
}

# Connect a spare gate's inputs to nets and its output to a new net
# Each input leaves its tie-low net, whose wires then change too. The gate
# and the tie net are dont_touch again afterwards, as every spare is.
set touched_nets [dict create]
set used_spares {}
proc connect_spare {inst inputs name} {
  global block touched_nets used_spares
  set pins [input_pins $inst]
  if {[llength $pins] != [llength $inputs]} {
    error "metal1: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  $inst setDoNotTouch 0
  foreach iterm $pins net $inputs {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set touched_nets [$tie getName] $tie
    dict set touched_nets [$net getName] $net
  }
  set out [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  $inst setDoNotTouch 1
  dict set touched_nets $name $out
  lappend used_spares [$inst getName]
  return $out
}

proc move_pin {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched_nets [$old getName] $old
  dict set touched_nets [$net getName] $net
}

# Start the incremental global route before the netlist changes
# The touched nets get guides on M2 to M5 alone, the layers of a metal fix
# in the spare plan. The router then takes every net's guides in the
# block's own layer range.
set_routing_layers -signal M2-M5 -clock M4-M7
global_route -start_incremental

# Build each counter's match on 255's Gray code, 8'h80
# The match sits by the count bits, and the gates on the enable by the
# gates that form it, so one wire runs between them.
set gates {}
foreach counter $counters {
  lassign [centre [dict get $count $counter flops]] x y
  lassign [take_spares {NAND3x1 NAND2x1 NAND2x1 NOR3x1 NAND2x1} $x $y] high_three high_two low_two zero full
  set inverted [dict get $count $counter inverted]
  set high_net [connect_spare $high_three [list [dict get $inverted 6] [dict get $inverted 5] [dict get $inverted 4]] metal1_${counter}_bits_6_4]
  set middle_net [connect_spare $high_two [list [dict get $inverted 3] [dict get $inverted 2]] metal1_${counter}_bits_3_2]
  set low_net [connect_spare $low_two [list [dict get $inverted 1] [dict get $inverted 0]] metal1_${counter}_bits_1_0]
  set zero_net [connect_spare $zero [list $high_net $middle_net $low_net] metal1_${counter}_low_zero]
  dict set count $counter not_full [connect_spare $full [list $zero_net [dict get $count $counter top]] metal1_${counter}_not_full]
}

# Gate the accept term of each enable with the match
foreach counter $counters {
  set polarities [lsort -unique [lmap entry [dict get $count $counter gated] {lindex $entry 1}]]
  set kinds NAND2x1
  if {"true" in $polarities} {
    lappend kinds INVx1
  }
  lassign [centre [dict get $count $counter forming]] x y
  set spares [take_spares $kinds $x $y]
  set blocked [connect_spare [lindex $spares 0] [list [dict get $accept true] [dict get $count $counter not_full]] metal1_${counter}_accept_blocked]
  set nets [dict create inverted $blocked]
  if {"true" in $polarities} {
    dict set nets true [connect_spare [lindex $spares 1] [list $blocked] metal1_${counter}_accept_open]
  }
  foreach entry [dict get $count $counter gated] {
    lassign $entry iterm polarity
    puts "metal1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to [[dict get $nets $polarity] getName]"
    move_pin $iterm [dict get $nets $polarity]
  }
}

# Move REVISION bit 0 from its tie-low to its tie-high cell
set low_cell [$block findInst {registers/revision/field_bit\[0\].tie_low}]
set high_cell [$block findInst {registers/revision/field_bit\[0\].tie_high}]
if {$low_cell eq "NULL" || $high_cell eq "NULL"} {
  error "metal1: no tie cells for revision bit 0"
}
set low_net [[$low_cell findITerm L] getNet]
set high_net [[$high_cell findITerm H] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block metal1_revision_bit_0]
  [$high_cell findITerm H] connect $high_net
}
set revision_loads [loads $low_net]
if {![llength $revision_loads] || [llength [loads $high_net]]} {
  error "metal1: revision bit 0 is not on its tie-low cell"
}
foreach iterm $revision_loads {
  move_pin $iterm $high_net
}
puts "metal1: revision bit 0 moved to [$high_cell getName], [llength $revision_loads] loads"

# Write the spares used and the nets to route again
set handle [open $reports/metal1_spares.txt w]
foreach name $used_spares {
  puts $handle $name
}
close $handle
set handle [open $reports/metal1_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $handle $name
}
close $handle
puts "metal1: [llength $used_spares] spare gates used, [dict size $touched_nets] nets to route again"

# Drop the wires of the touched nets
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/metal1_congestion.rpt

# Route the touched nets, with every other net's wires kept
# A new router session holds each clock net's double spacing against the
# M1 and M2 shapes by which the net reaches its pins beside the rails, which
# its own routing session left, and cannot clear them. Those two layers of
# the clock rules take the default spacing for this session alone, and get
# their own back before the database is written. The rules stay on their
# nets, so that the clock wires keep them and the new wires keep the double
# spacing to clock wires from M3 up.
set tech [[ord::get_db] getTech]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
  foreach layer_name {M1 M2} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
puts "metal1: [llength $relaxed] clock rule spacings on M1 and M2 relaxed for routing"

# Keep a copy of every other net's wires
# The router writes back each net that it has read. It loses the taper
# marks of the clock nets' pin segments on the way, though the shapes stay
# as they were, so those nets get their own wires back after routing.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept [$net getName] $copy
}
puts "metal1: wires of [dict size $kept] other nets kept"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/metal1_drc.rpt -drc_report_iter_step 1 -droute_end_iter 12 \
  -save_guide_updates -verbose 1
set markers [detailed_route_num_drvs]
puts "metal1: $markers violations after detailed routing"
foreach entry $relaxed {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
puts "metal1: [llength $relaxed] clock rule spacings put back"

# Give each other net its own wires back
# A net whose shapes the router changed keeps the router's wires and is
# listed, and the frozen check counts it.
proc wire_code {wire} {
  set code {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$shape getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

set restored 0
set changed_nets {}
dict for {name copy} $kept {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_code $wire] eq [wire_code $copy]} {
    odb::dbWire_destroy $copy
  } elseif {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
    lappend changed_nets $name
    puts "metal1: $name routed again by the router"
  }
}
puts "metal1: $restored nets given back their own wires, [llength $changed_nets] other nets routed again"
if {$markers > 0} {
  error "metal1: $markers routing violations remain"
}
check_antennas -report_file $reports/metal1_antenna.rpt

# Hold every cell to its master and place
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal1: cell $name added, moved or resized"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal1: $changed cells changed, [llength [$block getInsts]] cells against [dict size $cells_before]"
}
puts "metal1: [dict size $cells_before] cells, none added, removed, moved or resized"
check_placement -verbose
check_supplies

# Write the final views
# As in the finishing stage, nothing is extracted before the database is
# written, because extraction drops the router's patches.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/final.v
puts "metal1: done in [expr {[clock seconds] - $started}] s"
