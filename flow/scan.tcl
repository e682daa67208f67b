# Scan flops

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin, except the reset synchronizers
# SDFH holds the same inverted state as DFFHQN, so QN keeps its polarity.
# Scan-in is joined to D until the chains are stitched after global
# placement, which leaves each flop's function unchanged in both modes.
set reset_syncs [module_instances thp_reset_sync*]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set excluded 0
  foreach path $reset_syncs {
    if {[string first $path/ $name] == 0} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}
puts "scan: $swapped flops swapped, $kept reset synchronizer flops kept"

# Give every clock gate scan_en as its test enable
# Synthesis tied the test enable of the gates it inferred low.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    lappend ties $net
  }
  $enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates joined to scan_en"

# Free the scan outputs for the chains
# Their RTL ties them low. The stitching after global placement joins each
# to the end of its chain.
foreach bit {0 1 2 3 4 5 6 7} {
  set port [$block findBTerm scan_out\[$bit\]]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    lappend ties $net
  }
}

# Remove the tie cells and buffers left without a load
set pending {}
foreach net $ties {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend pending [$input getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
