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
source flow/port_buffers.tcl

# ECO rounds, only where extraction still shows a miss, hold under the ECO floor, a
# missed limit, a port that meets logic, or an SRAM clock that routing left outside its
# window. Hold repair mends those ends alone, up to the ECO margin: left to pad the narrow
# ones as well, it added 1,800 cells for one end that missed by 2 ps. Cells that stand are
# locked while the new and resized ones are legalized, and only the nets at changed cells
# lose their wires before the incremental route. The new wires can take an end back under
# the floor, which the next round mends.
set macro_flop_pins [macro_flops]
set stuck [dict create]
set round 0
while 1 {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set report $reports/[expr {$round == 0 ? "6_1_before_eco" : "6_1_eco_$round"}]
  report_stage_timing $report
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set limits [slew_violations]
  set inputs [llength [unbuffered_inputs]]
  set outputs [llength [unbuffered_outputs]]
  # An SRAM that a trim left as it was calls for no round of its own.
  set srams [sram_clock_misses $macro_flop_pins]
  set mendable [lmap item $srams {expr {[dict exists $stuck [[lindex $item 0] getName]] ? [continue] : $item}}]
  if {$setup >= 0 && $hold >= $eco_hold_floor && $limits == 0 && $inputs == 0 && $outputs == 0 && $mendable eq ""} {
    puts "ECO: nothing to mend after $round rounds"
    break
  }
  if {$round == $eco_rounds} {
    puts "ECO: misses left after $round rounds"
    break
  }
  incr round
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, limits missed %d, ports without a buffer %d, SRAM clocks outside their window %d" \
    $round $setup $hold $limits [expr {$inputs + $outputs}] [llength $mendable]]

  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  # The SRAM clock trims come first, outside the incremental route, which would take the wires
  # off every net of a cell that changes its threshold voltage, the gate's shared tap among them.
  remove_fillers
  lassign [trim_sram_clocks $srams] resized unchanged
  foreach inst $unchanged { dict set stuck [$inst getName] 1 }
  global_route -start_incremental
  foreach entry $resized {
    lassign $entry leaf master
    $leaf swapMaster [[ord::get_db] findMaster $master]
  }
  if {$setup < 0} { remove_costly_hold_cells }
  repair_timing -setup -skip_pin_swap {*}$::setup_few_cells_args
  unset_dont_use $hold_cells
  if {$limits > 0} {
    with_enable_free { repair_design }
  }
  repair_hold_both_modes $eco_hold_margin {*}$::hold_missed_args
  repair_hold_on_branches $eco_macro_hold_margin macros
  set_dont_use $hold_cells
  buffer_inputs
  buffer_outputs
  name_hold_cells $masters eco$round

  # A cell that changed its threshold voltage alone keeps its footprint and pins, and so its wires.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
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
  puts "ECO round $round: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/6_1_eco_drc.rpt -droute_time_limit $route_time_limit
  mend_route $reports/6_1_eco_drc.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

report_macro_clocks $macro_flop_pins
report_sram_enables

# The stage's own timing and router check, which CI reads
file copy -force $report.rpt $reports/6_1_eco.rpt
write_db $flow_dir/6_1_eco.odb
write_def $flow_dir/6_1_eco.def
detailed_route -check_only -output_drc $reports/6_1_eco_check.rpt
