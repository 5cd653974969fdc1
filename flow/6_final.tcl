source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/6_1_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values

set reports $flow_dir/reports
file mkdir $reports

# Hand-off views. The database and DEF are written before extraction, which drops the
# router's patches. The netlist leaves out fill and taps and keeps the scan cells.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells [list $tap_master]] $flow_dir/6_final.v

# Parasitics: the kit has one set of extraction rules, so both corners get the same
# extraction, written once for each corner's timing.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.slow.spef
file copy -force $flow_dir/6_final.slow.spef $flow_dir/6_final.fast.spef
read_spef -corner slow $flow_dir/6_final.slow.spef
read_spef -corner fast $flow_dir/6_final.fast.spef

report_stage_timing $reports/6_final
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
