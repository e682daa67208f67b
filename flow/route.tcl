# Pollux-THP detailed routing

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

load_stage groute
set reports $build_dir/reports
file mkdir $reports

# Route in detail on the layers of the global route
# M1 carries only the cells' own pins and their access vias.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"

# Check the antenna rules
# The ASAP7 technology LEF states no antenna rule and the kit has no diode,
# so the check finds nothing and there is nothing to repair with.
check_antennas -report_file $reports/route_antenna.rpt

check_placement -verbose
global_connect
check_supplies
save_stage route
