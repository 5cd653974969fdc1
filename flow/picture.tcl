source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs] { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and the clock wires. Signal wires are hidden with the supply straps,
# because at this size the routed signals alone cover every cell.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}

# Cells are drawn only where a row is over a pixel high, so the picture is drawn
# large and made small afterwards.
save_image -width 1400 {*}$options $::env(PICTURE)
