# Power grid from M1 to M9, supply pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps over each macro reach its M4 supply rails. The straps stop
# inside the outline, so that none hangs over the pin channel.
set macro_strap_pitch 1.2
foreach master $macro_masters {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set straps [expr {int(($width - 1.0) / $macro_strap_pitch) + 1}]
  define_pdn_grid -name grid_$master -voltage_domains CORE -macro -cells $master -halo 0.5
  add_pdn_stripe -grid grid_$master -layer M5 -width 0.12 -spacing 0.36 -pitch $macro_strap_pitch \
    -offset 0.9 -number_of_straps $straps
  add_pdn_connect -grid grid_$master -layers {M4 M5}
  add_pdn_connect -grid grid_$master -layers {M5 M6}
}

pdngen
