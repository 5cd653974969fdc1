source flow/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs] { read_lef $lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# Cells are drawn only where a row is over a pixel high, so the picture is drawn
# large and made small afterwards.
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width 1400 {*}$options $::env(PICTURE)
