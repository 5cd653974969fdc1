source flow/settings.tcl
read_libraries
read_db $flow_dir/1_floorplan.odb
read_sdc $::env(SDC)
set_layer_values

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl

write_db $flow_dir/2_grid.odb
write_def $flow_dir/2_grid.def
