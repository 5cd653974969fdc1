source flow/settings.tcl
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source flow/eco_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_dir/reports
file mkdir $reports

# Spare gates, spare flops and endpoints from flow/eco_spares.py
source $::env(ECO_SPARES)

# The start: every cell with its master and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing $reports/eco_start
set start_hold [narrow_hold_ends]
puts "ECO: [dict size $start_hold] ends with hold under 20 ps at the start"

# A metal-only change: no cell is added, removed, moved or resized, and the fill stays.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# Moves one pin from its net to another. The spares and the port buffers are dont_touch.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  join_net $iterm $net
  touch $net
  $inst setDoNotTouch $kept
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { error "ECO: no spare cell $name" }
  return $inst
}

# Spare gates leave their tie, and their outputs drive the new nets.
foreach entry $eco_spare_cells {
  lassign $entry name pins
  set inst [spare $name]
  foreach {pin origin} $pins {
    move_pin [$inst findITerm $pin] [source_net $origin]
  }
}

# Spare flops keep their clock, scan enable and chain, and take D off the tie.
foreach entry $eco_spare_registers {
  lassign $entry name register origin
  set inst [spare $name]
  move_pin [$inst findITerm D] [source_net $origin]
  touch [output_of $inst QN]
  puts "ECO: $register is $name"
}

# Endpoints take the new sources. Where a chain of buffers or delay cells with one load each
# feeds the endpoint (hold and port buffers), the chain's first input is moved instead, so
# that the path keeps its hold repair.
proc chain_head {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads != 1 || [llength [$net getBTerms]] > 0} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  return $iterm
}

foreach entry $eco_spare_endpoints {
  lassign $entry kind name pin origin
  set net [source_net $origin]
  switch $kind {
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "ECO: no cell $name in the layout" }
      set iterm [chain_head [$inst findITerm $pin]]
    }
    port {
      set driver [[port_net $name] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "ECO: port $name has no port buffer"
      }
      set iterm [chain_head [[$driver getInst] findITerm A]]
    }
    default { error "ECO: endpoint kind $kind is not built from spares" }
  }
  puts "ECO: endpoint $kind $name/$pin taken at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  move_pin $iterm $net
}

# Every touched net is routed again, the tie nets that lost pins among them. The router may
# move a routed neighbour to make way, so every other routed net is named among the nets that
# give way last; without that it moved 234 neighbours for 72 touched nets, with it 9.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    lappend held [$net getName]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit -first_nets $held
mend_route $reports/eco_drc.rpt
check_placement -verbose

# Cells against the start
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "ECO: cell $name added, moved or resized"
    incr changes
  }
}
if {$changes > 0 || [llength [$block getInsts]] != [dict size $start]} {
  error "ECO: the metal-only change altered $changes cells"
}

# Hold at FF on the new routes, end by end against the start
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set end_hold [narrow_hold_ends]
set out [open $reports/eco_hold_ends.txt w]
puts $out "# end start_ps after_ps (router's extraction, FF, worst of both modes, ends under 20 ps)"
foreach pin [lsort -unique [concat [dict keys $start_hold] [dict keys $end_hold]]] {
  set before [expr {[dict exists $start_hold $pin] ? [dict get $start_hold $pin] : "-"}]
  set after [expr {[dict exists $end_hold $pin] ? [dict get $end_hold $pin] : "-"}]
  puts $out "$pin $before $after"
}
close $out
read_sdc $::env(SDC)
report_stage_timing $reports/6_1_eco
detailed_route -check_only -output_drc $reports/6_1_eco_check.rpt

set out [open $flow_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out

write_db $flow_dir/6_1_eco.odb
write_def $flow_dir/6_1_eco.def
