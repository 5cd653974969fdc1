source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing $reports/6_1_before_eco
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]

# ECO round, only where extraction still shows a miss. Hold repair mends missed ends
# alone: left to pad the narrow ones as well, it added 1,800 cells for one end that
# missed by 2 ps. Cells that stand are locked while
# the new and resized ones are legalized, and only the nets at changed cells lose their
# wires before the incremental route.
if {$setup < 0 || $hold < 0} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -few_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 0 -hold_missed_only
  read_sdc $shift_sdc
  repair_timing -hold -hold_margin 0 -hold_missed_only
  read_sdc $::env(SDC)
  set_dont_use $hold_cells
  name_hold_cells $masters eco

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/6_1_eco_drc.rpt -droute_time_limit $route_time_limit
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
} else {
  puts "ECO: extraction shows no miss, nothing changed"
}

write_db $flow_dir/6_1_eco.odb
write_def $flow_dir/6_1_eco.def
