# Hold cells of a layout by the kind of path they delay, from the endpoints each one reaches

source flow/settings.tcl
set_thread_count 4

foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_def $::env(HOLD_DEF)

set block [ord::get_db_block]
set scan_ports [concat [list $scan_enable_port] \
  [lmap bterm [$block getBTerms] {expr {[string match "$scan_in_port\\\[*" [$bterm getName]] || [string match "$scan_out_port\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}}]]

# Kind of one endpoint or startpoint pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_full_name $pin] in $::scan_ports ? "scan" : "port"}]
  }
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $::macro_masters} { return macro }
  if {[string match ICG* $cell]} { return gate }
  if {[get_property $pin lib_pin_name] eq "SI"} { return scan }
  return flop
}

# The class of a cell is that of the most telling endpoint it reaches: a macro input first,
# then a clock gate enable, then a port, then a scan input, then a flop. A cell whose inputs
# come from ports alone is a port cell whatever it reaches.
set order {macro gate port scan flop}
set names {macro "flop to macro" gate "flop to clock gate enable" port ports scan scan flop "flop to flop"}
set counts [dict create]
set areas [dict create]
set mixed 0
set total 0
set total_area 0.0
set lines {}
foreach inst [$block getInsts] {
  if {![string match ${hold_prefix}* [$inst getName]]} continue
  set master [$inst getMaster]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
  if {$output eq "" || $input eq ""} {
    error "[$inst getName] has no input or output pin"
  }
  set kinds [dict create]
  foreach pin [get_fanout -from $output -flat -endpoints_only] { dict set kinds [pin_kind $pin] 1 }
  set starts [dict create]
  foreach pin [get_fanin -to $input -flat -startpoints_only] { dict set starts [pin_kind $pin] 1 }
  if {[dict size $kinds] == 0} {
    error "[$inst getName] reaches no endpoint"
  }
  set class ""
  foreach kind $order {
    if {[dict exists $kinds $kind]} {
      set class $kind
      break
    }
  }
  if {[dict keys $starts] eq "port" && $class ne "macro"} { set class port }
  if {[dict keys $starts] eq "scan"} { set class scan }
  if {[dict size $kinds] > 1} { incr mixed }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
  lappend lines [list [$inst getName] [$master getName] $class [join [dict keys $kinds] +] [join [dict keys $starts] +]]
}

set out [open $::env(HOLD_OUT) w]
puts $out "cell,master,class,endpoints,startpoints"
foreach line $lines { puts $out [join $line ,] }
close $out
puts [format "hold cells: %d, %.1f um2, in %s" $total $total_area $::env(HOLD_DEF)]
foreach kind $order {
  if {![dict exists $counts $kind]} continue
  puts [format "  %-26s %6d cells %7.1f um2 (%4.1f%% of the hold cells)" [dict get $names $kind] \
    [dict get $counts $kind] [dict get $areas $kind] [expr {100.0 * [dict get $counts $kind] / $total}]]
}
puts "  cells that reach endpoints of more than one kind: $mixed"
