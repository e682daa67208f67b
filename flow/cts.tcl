# Pollux-THP clock tree

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage place
read_constraints func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Hang each SRAM on the nearest leaf of its own clock
# A leaf is a net below the SRAM's old clock net that drives flops. The
# builder's dummy loads drive nothing and are passed over.
foreach {pin root} $sram_clocks {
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
  $pin connect $best
  puts [format "sram clock: %s on %s, %.1f um from its buffer" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Time the built tree
# Port delays count from the registers' mean clock arrival, so the
# constraints are read again once the clock is propagated.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_stage cts_built

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 100 -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10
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
