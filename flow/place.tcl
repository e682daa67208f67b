# Pollux-THP placement

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage floorplan
read_constraints func
set_dont_use $dont_use_cells

# Free scan_en while the nets are repaired
# The constraints hold it constant, so the port buffer and the repair would
# both skip it, yet it switches in shift and drives every scan flop.
unset_case_analysis [get_ports scan_en]

# Replace the synthesis buffers by placement-aware ones
remove_buffers
buffer_ports -buffer_cell $buffer_cell

# Keep the metal revision's tie cells as the RTL has them
set block [ord::get_db_block]
foreach path [module_instances thp_metal_revision*] {
  foreach inst [$block getInsts] {
    if {[string first $path/ [$inst getName]] == 0} {
      $inst setDoNotTouch 1
    }
  }
}

# Place globally with timing and routability in view
global_placement -timing_driven -routability_driven -density 0.62

# Stitch the scan chains by location
source $flow_dir/stitch.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$tie_high_cell/H] 0]

# Add the spare islands and place the revision ties
source $flow_dir/spares.tcl
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check the database and the constraints
check_macros
check_supplies
check_constrained

report_stage place
save_stage place
