# Clock pin slew at TT of the SRAMs, the flops and the clock gates, on an extracted layout.
# Sign-off's clock slew item covers the register clock pins, and this report adds the
# macros and gates that the gated SRAM clocks put on the tree.

source flow/settings.tcl
set_thread_count 4

set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $typical_libs {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Slew by kind of pin
set pins [dict create macro {} flop {} gate {}]
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "flop"}]
  dict lappend pins $kind [list [expr {[get_property $pin slew_max] * 1.0}] [get_full_name $pin]]
}
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  dict lappend pins gate [list [expr {[get_property [$gate find_pin CLK] slew_max] * 1.0}] [get_full_name $gate]/CLK]
}

dict for {kind entries} $pins {
  if {[llength $entries] == 0} {
    error "no $kind clock pins found"
  }
  set entries [lsort -real -decreasing -index 0 $entries]
  lassign [lindex $entries 0] worst name
  puts [format "TT clock pin slew, %s: %d pins, worst %.1f ps at %s" $kind [llength $entries] $worst $name]
}
foreach entry [lsort -real -decreasing -index 0 [dict get $pins macro]] {
  puts [format "  %.1f ps  %s" {*}$entry]
}
