# Static IR drop estimate on the placed design, slow corner
source flow/settings.tcl
read_libraries
read_db $flow_dir/3_place.odb
read_sdc $::env(SDC)
set_layer_values
estimate_parasitics -placement

# Macro power is the specification's estimate, in place of the views' own figures.
set macro_power {fakeram_32x46 1.5e-3 fakeram7_256x34 3.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

set reports $flow_dir/reports
set_power_activity -input -activity 0.2
report_power > $reports/3_place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports/3_place_ir_$net.csv
}
