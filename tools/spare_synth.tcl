# Mapping of the ECO's changed cone onto the spare cells' masters alone (gatesyn)

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 1

foreach family {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_RVT_SS_nldm_2*.lib*]
}

# Every cell but the spares' gate masters is barred.
set_dont_use [get_lib_cells *]
unset_dont_use $env(SPARE_MASTERS)
set_port_buffer -none

read_rtl -top eco_spare_cone $env(SPARE_CONE)
link_design eco_spare_cone
synthesize -effort medium
report_cell_usage
write_netlist $env(SPARE_MAPPED)
