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

# Register clock pins over this slew at SS on the flow's extraction. Sign-off holds clock slew
# at TT to 60 ps, and on flow-F's layout the two far flops of one leaf net, 56 um from its
# buffer, read 78.8 ps here and 73.1 ps in sign-off at TT, with no other flop over 60 ps here.
set flop_clock_slew_limit 60

proc clock_slew_misses {} {
  set block [ord::get_db_block]
  set misses {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::flop_clock_slew_limit} { lappend misses $pin }
  }
  return $misses
}

# Such pins of one leaf net move to a new buffer beside the leaf net's own buffer, on the same
# input net, so that they keep its depth and the long wire gets a driver of its own. On flow-F's
# layout a buffer hung on the leaf net at the far pins put them 42 ps later at SS than the rest
# of their gate, and one fed from the gate's output at the far pins made the whole gate 45 ps
# later, since the gate then drove the long wire.
set clock_split_buffer BUFx12_ASAP7_75t_L

proc split_clock_leaves {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net group} $groups {
    set driver [[driver_of [$block findNet $net]] getInst]
    lassign [$driver getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "clock leaf $net: its driver [$driver getName] is no buffer"
    }
    set name clock_leaf_split
    set buffer [insert_buffer -buffer_cell $::clock_split_buffer -load_pins $group -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    puts [format "clock leaf %s: %d pins to %s at (%.1f, %.1f) um, beside %s" $net [llength $group] \
      [get_full_name $buffer] $x $y [$driver getName]]
  }
}
# An SRAM whose trim is stuck more than this from the mean of its flops (the clock check allows
# 20 ps) takes another ungated tap within reach, the one whose driver's arrival would bring the
# SRAM clock nearest its target, and the next round trims it there. On flow-F's routes the tree
# builder's tap of banks 4 and 6 copy B came in 28 to 31 ps late, at the fastest gate and leaf.
# The guess leaves out the new wire, so a retap in the last round, with no trim after it, took
# one SRAM from +7 to +25 ps. Returns the nets that must be routed again.
set sram_retap_offset 15

proc tap_root {net} {
  for {set level 0} {$level < 12} {incr level} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc retap_srams {items} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach item $items {
    lassign $item inst gate leaf mean
    set target [expr {$mean - $::macro_clock_lead}]
    set time [late_arrival [get_pins "[$inst getName]/$::macro_clock_pin"] slow]
    if {abs($time - $mean) <= $::sram_retap_offset} continue
    set clock [$gate findITerm CLK]
    set own [$clock getNet]
    if {[tap_root $own] eq ""} continue
    set own_arrival [late_arrival [get_pins "[[[driver_of $own] getInst] getName]/Y"] slow]
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [list [expr {abs($time - $target)}] $own $time]
    foreach net [$block getNets] {
      if {$net eq $own || [$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $::macro_clock_tap_reach * $dbu} continue
      if {[tap_root $net] ne [tap_root $own]} continue
      set guess [expr {$time + [late_arrival [get_pins "[[$driver getInst] getName]/Y"] slow] - $own_arrival}]
      if {abs($guess - $target) < [lindex $best 0]} { set best [list [expr {abs($guess - $target)}] $net $guess] }
    }
    lassign $best miss tap guess
    if {$tap eq $own} {
      puts [format "SRAM clock retap: %s keeps %s, no tap within reach comes nearer %.1f ps" [$inst getName] [$own getName] $target]
      continue
    }
    $clock disconnect
    $clock connect $tap
    lappend nets $own $tap
    dict unset ::stuck [$inst getName]
    puts [format "SRAM clock retap: %s from %s to %s, %.1f ps expected against a target of %.1f ps" \
      [$inst getName] [$own getName] [$tap getName] $guess $target]
  }
  return $nets
}

# ECO rounds, only where extraction still shows a miss, hold under the ECO floor, a
# missed limit, a port that meets logic, or an SRAM clock that routing left outside its
# window, or a register clock pin over its slew. Hold repair mends those ends alone, up to
# the ECO margin: left to pad the narrow ones as well, it added 1,800 cells for one end that
# missed by 2 ps. Cells that stand are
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
  set clock_slews [clock_slew_misses]
  if {$setup >= 0 && $hold >= $eco_hold_floor && $limits == 0 && $inputs == 0 && $outputs == 0 && $mendable eq ""
      && $clock_slews eq ""} {
    puts "ECO: nothing to mend after $round rounds"
    break
  }
  if {$round == $eco_rounds} {
    puts "ECO: misses left after $round rounds"
    break
  }
  incr round
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, limits missed %d, ports without a buffer %d, SRAM clocks outside their window %d, register clock pins over their slew %d" \
    $round $setup $hold $limits [expr {$inputs + $outputs}] [llength $mendable] [llength $clock_slews]]

  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  # The SRAM clock trims come first, outside the incremental route, which would take the wires
  # off every net of a cell that changes its threshold voltage, the gate's shared tap among them.
  remove_fillers
  lassign [trim_sram_clocks $srams] resized unchanged
  set retap_items [lmap item $srams {expr {[lindex $item 0] in $unchanged ? $item : [continue]}}]
  foreach inst $unchanged { dict set stuck [$inst getName] 1 }
  global_route -start_incremental
  set retapped [expr {$round < $eco_rounds ? [retap_srams $retap_items] : {}}]
  foreach entry $resized {
    lassign $entry leaf master
    $leaf swapMaster [[ord::get_db] findMaster $master]
  }
  split_clock_leaves $clock_slews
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
  foreach net $retapped { dict set nets [$net getName] $net }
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
