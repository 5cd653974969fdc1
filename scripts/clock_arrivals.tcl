# Clock arrival at every register and macro clock pin, one corner a session

source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_CSV)

# Libraries of the corner
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] }
  default { error "unknown corner $corner" }
}
foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
# The SRAMs have a typical view only, so both corners read the same one.
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  set_layer_values
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
}
report_worst_slack -max

# Late and early rising arrival of every clock pin, in ps
set handle [open $output w]
puts $handle "corner,pin,instance,master,kind,clock,late_ps,early_ps,parasitics"
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  set kind [expr {$master in $macro_masters ? "macro" : "flop"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL" || [llength $clocks] == 0} {
    incr unclocked
    set late_ps ""
    set early_ps ""
  } else {
    set late_ps [format %.2f [expr {[$late arrival] * 1e12}]]
    set early_ps [format %.2f [expr {[$early arrival] * 1e12}]]
  }
  puts $handle [join [list $corner [get_full_name $pin] [get_full_name $instance] $master $kind \
    [join $clocks +] $late_ps $early_ps $parasitics] ,]
}
close $handle
puts "clock arrivals at the $corner corner, parasitics $parasitics, $unclocked pins without a clock"
