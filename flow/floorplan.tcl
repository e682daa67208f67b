# Pollux-THP floorplan

source [file dirname [info script]]/setup.tcl

# Read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $build_dir/synth.v
link_design $design
set_wire_models

# Measure the synthesized cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {^(BUF|TIEHI|TIELO)} [$master getName]]} {
    incr logic_cells
  }
}
puts [format "synthesized: %d cells (%d without buffers and ties), %.1f um2 of cells, %.1f um2 of macros" \
  $cells $logic_cells $cell_area $macro_area]

# Take the outline that RTL freeze fixed
# The die is 186.192 x 125.28 um with a 2.16 um margin round the core, as
# derived from the frozen synthesis in the plan (Floorplan). The core height
# is a multiple of 2.16 um, so that it holds whole rows (0.27 um) and the SRAM
# pins on both edges fall on M4 tracks (0.048 um); its width is a multiple of
# 0.432 um, on both the site and the M5 pitch. A netlist that needs more than
# the plan's 54% starting utilization (with the floorplan rule's 0.5 point
# tolerance) stops the run: the outline does not grow with the synthesis.
set margin 2.16
set core_width 181.872
set core_height 120.96
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, starting utilization %.2f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $start_utilization]
if {$start_utilization > 54.5} {
  error [format "floorplan: the netlist does not fit the frozen outline: %.1f um2 of cells and macros is %.2f%%\
 of the %.3f x %.3f um core, over the plan's 54%% starting utilization" \
    [expr {$cell_area + $macro_area}] $start_utilization $core_width $core_height]
}

odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the SRAMs and the pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Insert the well taps
# Rows stop 1 um short of each SRAM, which leaves 13 um of rows in every
# 15 um bank channel.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

# Place the lane clock gates at the die centre
# Each lane's thp_clock_gate is the root of its lane's tree. At the centre
# both lanes' trees reach their far corners in about the same distance, and
# the trunk from the south pin runs up the bank channel below it.
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set gate_y [expr {$core_bottom + 0.54 * round(($centre_y - $core_bottom) / 0.54)}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == round($gate_y * $dbu)} {
    lappend taken [$box xMin] [$box xMax]
  }
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set gate_site [expr {round(($centre_x - 3.0) * $dbu / $site_width)}]
foreach path [module_instances thp_clock_gate*] {
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] != 0 || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    while 1 {
      set left [expr {$gate_site * $site_width}]
      set clear 1
      foreach {x_min x_max} $taken {
        if {$left < $x_max && $left + $width > $x_min} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
      incr gate_site
    }
    set gate_x [expr {double($left) / $dbu}]
    place_inst -name [$inst getName] -location [list $gate_x $gate_y] -status FIRM
    lappend taken $left [expr {$left + $width}]
    puts [format "lane clock gate %s at (%.3f, %.3f)" [$inst getName] $gate_x $gate_y]
    incr gate_site [expr {round(4.0 * $dbu / $site_width)}]
  }
}

# Build the power grid and swap in the scan flops
source $flow_dir/power_grid.tcl
source $flow_dir/scan.tcl

# Fence the register block into the north-east corner under its pins
# Left free, the placer pulls it west toward the lane controls that its
# crossings serve.
set core_right [expr {double([$core xMax]) / $dbu}]
set fence [odb::dbRegion_create $block register_block]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round(($core_right - 36.0) * $dbu)}] [expr {round(($core_top - 12.96) * $dbu)}] \
  [$core xMax] [$core yMax]
set group [odb::dbGroup_create $fence register_block]
set fenced 0
foreach path [module_instances thp_regs*] {
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] == 0} {
      $group addInst $inst
      incr fenced
    }
  }
}
puts "register block: $fenced cells fenced"

check_macros
check_supplies
save_stage floorplan
