# Pollux-THP global routing

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

# Route globally on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# Repair setup and hold on the routed estimate
# The wires add load that the placement estimate did not see. The hold
# repair covers shift as at the clock tree, with scan_en free and hold
# checked across the clocks.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
repair_timing -hold -hold_margin 10
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_repair_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_stage groute_repaired
save_stage groute
