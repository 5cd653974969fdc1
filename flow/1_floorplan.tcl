source flow/settings.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_layer_values

# Outline
source $flow_dir/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, channels and pins
source flow/macros.tcl
source $flow_dir/pins.tcl

# Scan flops
source flow/scan_swap.tcl

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
