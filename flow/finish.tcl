# Pollux-THP finishing

source [file dirname [info script]]/setup.tcl

load_stage eco
set block [ord::get_db_block]

# Fill every free site of the rows
# Plain fillers only, because decap cells placed after routing can break
# the spacing to the wires around them.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

check_macros
check_supplies

# Write the final views
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/final.v
