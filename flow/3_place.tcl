source flow/settings.tcl
read_libraries
read_db $flow_dir/2_grid.odb
read_sdc $::env(SDC)
set_layer_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
source flow/address_registers.tcl
global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $flow_dir/3_1_global.odb

# Spare cells before the scan chains, which take up their flops
source flow/spare_cells.tcl

# Scan chains, then repair and legalization
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v

# Reports at the slow corner, func mode
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_timing.rpt
report_tns >> $reports/3_place_timing.rpt
report_wns >> $reports/3_place_timing.rpt
report_worst_slack -min >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/3_place_timing.rpt
report_design_area > $reports/3_place_area.rpt
with_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt }

# Routability: a trial global route, not saved
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose
