# ECO reroute probe on the stock gcd design

# Reroute twelve buffered nets of the stock flow's routed gcd (asap7), with
# the parasitics either extracted in the same session (MODE=A) or read from
# the SPEF that mode A wrote (MODE=B). Run A first, from the stock flow
# folder, once the stock flow has routed gcd; OUT names a folder for the SPEF:
#   MODE=A OUT=DIR make DESIGN_CONFIG=./designs/asap7/gcd/config.mk \
#     WORK_HOME=WORK run RUN_SCRIPT=<this file>

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set mode $::env(MODE)
set out $::env(OUT)
set block [ord::get_db_block]

# Take the parasitics
if {$mode eq "A"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/gcd.spef
} else {
  read_spef $out/gcd.spef
}

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer twelve nets of three pins or more
global_route -start_incremental
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] < 3} {
    continue
  }
  incr count
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name probe_buffer_$count -net_name probe_net_$count
  if {$count >= 12} {
    break
  }
}

# Legalize the new cells alone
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

# Drop the wires of the nets on new cells and route them again
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "probe $mode: [llength $touched] cells new, [dict size $nets] nets to route again"
global_route -end_incremental
set_routing_layers -signal M2-M7
detailed_route -verbose 1
puts "probe $mode: [detailed_route_num_drvs] violations"
