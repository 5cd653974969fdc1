source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set reports $flow_dir/reports
file mkdir $reports

# Detailed route, bounded in time so that a route that does not converge ends with its
# violations written out rather than running on.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

mend_route $reports/5_route_drc.rpt

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

detailed_route -check_only -output_drc $reports/5_route_check.rpt

# Timing on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing $reports/5_route
