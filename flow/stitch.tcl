# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Trace a clock net back through buffers and gates to its port
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  set root [[lindex [$net getBTerms] 0] getName]
  dict set clock_roots $start $root
  return $root
}

# Collect the scan flops with their place and clock
# The lane clocks are gated from core_clk and open in shift, so they belong
# to its domain.
set sync_paths [module_instances thp_sync*]
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $name $x $y $root]
  foreach path $sync_paths {
    if {[string match $path/stage1* $name]} {
      lappend first_stages $name
    }
  }
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops, [llength $first_stages] synchronizer first stages"

# Cut the core into eight strips of equal flop count, west to east
set strips {}
set sorted [lsort -real -index 1 $flops]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  lappend strips [lrange $sorted $first $last]
}

# Order a half strip as a serpentine of bands 2.16 um high
proc serpentine {flops direction} {
  set band_height 2.16
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
  }
  set order {}
  set turn 0
  foreach band [lsort -integer -[expr {$direction eq "north" ? "increasing" : "decreasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -real -[expr {$turn ? "decreasing" : "increasing"}] -index 1 [dict get $bands $band]]
    set turn [expr {!$turn}]
  }
  return $order
}

# Run each chain north up the west half of its strip and back down the east half
# Both ends of every chain then lie on the south edge, where the scan pins are.
set orders {}
foreach strip $strips {
  set half [expr {[llength $strip] / 2}]
  set order [serpentine [lrange $strip 0 [expr {$half - 1}]] north]
  lappend order {*}[serpentine [lrange $strip $half end] south]
  set names {}
  foreach flop $order {
    lappend names [lindex $flop 0]
  }
  lappend orders $names
}

# Follow each synchronizer first stage by its own second stage
# The first stage then drives no other scan input, no lockup latch and no
# scan output.
foreach stage1 $first_stages {
  set stage2 [regsub {/stage1([^/]*)$} $stage1 {/stage2\1}]
  if {[$block findInst $stage2] eq "NULL"} {
    error "no second stage $stage2 beside $stage1"
  }
  set updated {}
  foreach names $orders {
    set position [lsearch -exact $names $stage2]
    if {$position >= 0} {
      set names [lreplace $names $position $position]
    }
    set position [lsearch -exact $names $stage1]
    if {$position >= 0} {
      set names [linsert $names [expr {$position + 1}] $stage2]
    }
    lappend updated $names
  }
  set orders $updated
}

# Gather the flops of the chain's second clock into one run
# The run starts where the first of them lay, so a chain changes clock at
# most twice. Order within each clock is kept, and with it each
# synchronizer pair.
set clock_of [dict create]
foreach flop $flops {
  dict set clock_of [lindex $flop 0] [lindex $flop 3]
}
set updated {}
foreach names $orders {
  set home [dict get $clock_of [lindex $names 0]]
  set own {}
  set foreign {}
  set start -1
  foreach name $names {
    if {[dict get $clock_of $name] eq $home} {
      lappend own $name
    } else {
      if {$start < 0} {
        set start [llength $own]
      }
      lappend foreign $name
    }
  }
  if {$start >= 0} {
    set own [linsert $own $start {*}$foreign]
  }
  lappend updated $own
}
set orders $updated

# Give the strips to the scan ports in the order of the pins, west to east
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  lappend pins [list $chain [$box xMin]]
}
set chain_of_strip {}
foreach pin [lsort -integer -index 1 $pins] {
  lappend chain_of_strip [lindex $pin 0]
}

# Return the net on a flop's output, creating it if the output is free
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# Stitch the chains
# A chain that passes from one clock to the other goes through a DLLx1
# clocked by the launching flop, which holds the bit through the high phase
# so that skew between the clocks cannot let it race into the next flop.
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %7s %8s  %s" chain scan_in scan_out flops lockups "first and last flop"]
set lengths {}
set lockup_total 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $chain_of_strip $strip]
  set names [lindex $orders $strip]
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  set source_clock ""
  set source_inst ""
  set lockups 0
  set list_handle [open $build_dir/reports/scan_chain$chain.txt w]
  foreach name $names {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set clock [clock_root [$clock_pin getNet]]
    if {$source_clock ne "" && $clock ne $source_clock} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      set lockup_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$lockup findITerm D] connect $source
      [$lockup findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_net
      $lockup setLocation {*}[$source_inst getLocation]
      $lockup setPlacementStatus PLACED
      puts $list_handle "[$lockup getName] lockup $source_clock"
      set source $lockup_net
      incr lockups
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $source
    puts $list_handle "$name flop $clock"
    set source [output_net $inst]
    set source_clock $clock
    set source_inst $inst
  }
  close $list_handle

  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {[$scan_out getNet] ne "NULL"} {
    error "scan_out\[$chain\] is already driven"
  }
  $scan_out connect $source
  buffer_output_port scan_out\[$chain\]

  lappend lengths [llength $names]
  incr lockup_total $lockups
  puts $report [format "%-6d %-12s %-12s %7d %8d  %s ... %s" $chain scan_in\[$chain\] scan_out\[$chain\] \
    [llength $names] $lockups [lindex $names 0] [lindex $names end]]
}

# Report the balance and what stays out of the chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "\n%d flops in %d chains, %d to %d long (%.1f%% apart), %d lockup latches" \
  [tcl::mathop::+ 0 {*}$lengths] $chain_count $shortest $longest $spread $lockup_total]
puts $report "\nLeft out of the chains:"
set reset_syncs [module_instances thp_reset_sync*]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} {
    continue
  }
  set excluded 0
  foreach path $reset_syncs {
    if {[string match $path/* $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    error "$name ($master) is on no scan chain"
  }
  puts $report "  $name ($master): reset synchronizer, kept out so that a shift never moves a reset"
}
close $report
puts [format "stitch: %d chains of %s flops (%.1f%% apart), %d lockup latches" \
  $chain_count [join $lengths /] $spread $lockup_total]
if {$spread > 10.0} {
  error "scan chains are more than 10% apart"
}
if {[tcl::mathop::+ 0 {*}$lengths] != $flop_count} {
  error "[tcl::mathop::+ 0 {*}$lengths] flops stitched, $flop_count found"
}
