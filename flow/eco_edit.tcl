source flow/settings.tcl
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source flow/port_buffers.tcl
source flow/eco_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_dir/reports
file mkdir $reports
set eco_stage min_trip

# Cones, registers and endpoints from flow/eco_cones.py
source $::env(ECO_EDITS)

# The start: every cell with its master and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing $reports/eco_start

set start_hold [narrow_hold_ends]
puts "ECO: [dict size $start_hold] ends with hold under 20 ps at the start"

remove_fillers
global_route -start_incremental

# New registers, as the scan flop of the same drive and threshold voltage
set swap [dict create {*}$scan_swap]
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master gate
  regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base vt
  set inst [odb::dbInst_create $block [$db findMaster [dict get $swap $base]_$vt] $name]
  [$inst findITerm QN] connect [eco_net eco_[regsub -all {[^A-Za-z0-9]+} $name _]_QN]
  lappend new_cells $inst
  lappend new_registers $inst
}

# Copied cells
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin origin} $pins {
    join_net [$inst findITerm $pin] [source_net $origin]
  }
  lappend new_cells $inst
}
foreach entry $eco_registers inst $new_registers {
  join_net [$inst findITerm D] [source_net [lindex $entry 3]]
}

# Endpoints take the new cones. A clock gate's clones take it with their original, and
# each changed output gets a buffer of its own in front of the port.
set old_nets {}
set endpoint_pins {}
foreach entry $eco_endpoints {
  lassign $entry kind name pin origin
  set net [source_net $origin]
  switch $kind {
    register - gate {
      set insts [list [$block findInst $name]]
      if {$kind eq "gate"} {
        foreach inst [$block getInsts] {
          if {[string match ${name}_clone* [$inst getName]]} { lappend insts $inst }
        }
      }
      foreach inst $insts {
        if {$inst eq "NULL"} { error "ECO: no cell $name in the layout" }
        set iterm [$inst findITerm $pin]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        lappend old_nets [[$iterm getNet] getName]
        set old [$iterm getNet]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        join_net $iterm $net
        $inst setDoNotTouch $kept
        lappend endpoint_pins $iterm
      }
    }
    port {
      set port [port_net $name]
      foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_nets [[$iterm getNet] getName]
          [$iterm getInst] setDoNotTouch 0
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_[regsub -all {[^A-Za-z0-9]+} $name _]_eco]
      join_net [$buffer findITerm A] $net
      join_net [$buffer findITerm Y] $port
      $buffer setDoNotTouch 1
      lappend new_cells $buffer
    }
  }
}

# Cells that fed only the old cones go, and then what fed only them.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![$master isSequential]
                && ![regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
  return 0
}

# Spare cells (spare_<column>_<row>_<kind><index>) stay for later ECOs, with their tie cells.
# The input of a spare counts as a load, so a cell that only spares read is never dead.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_logic $inst] || [is_spare $inst]} continue
    set dead 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [has_loads [$pin getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend work [[$pin getNet] getName] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] cells removed from the old cones"

# Places

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set place [dict create]

# Where the loads of a cell's outputs lie: placed cells and ports as they are, new cells
# where they were put. Returns the empty list while a new load has no place yet.
proc load_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[dict exists $::is_new [$other getName]]} {
        if {![dict exists $::place [$other getName]]} { return {} }
        lappend points [dict get $::place [$other getName]]
      } else {
        lappend points [centre $other]
      }
    }
  }
  return $points
}

# Far loads of a new register: the placed cells and ports that its new cone reaches
proc far_loads {inst} {
  set points {}
  set work [list [output_of $inst QN]]
  set seen [dict create]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend points [centre_of_bterm $bterm] }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[dict exists $::is_new [$other getName]] && ![[$other getMaster] isSequential]} {
        foreach pin [$other getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend work [$pin getNet] }
        }
      } elseif {![dict exists $::is_new [$other getName]]} {
        lappend points [centre $other]
      }
    }
  }
  return $points
}

proc centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of a clock gate and its clones: nets that reach flop clock pins through clock buffers,
# each as {net gate_instance sinks}
proc gate_leaves {gate} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$name ne $gate && ![string match ${gate}_clone* $name]} continue
    set work [list [output_of $inst GCLK]]
    while {[llength $work] > 0} {
      set net [lindex $work 0]
      set work [lrange $work 1 end]
      set sinks {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        set master [[$other getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
          lappend work [output_of $other Y]
        } elseif {[[$other getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK"
                  && ![dict exists $::is_new [$other getName]]} {
          lappend sinks [centre $other]
        }
      }
      if {[llength $sinks] > 0} { lappend leaves [list $net $inst $sinks] }
    }
  }
  if {[llength $leaves] == 0} { error "ECO: clock gate $gate has no leaves" }
  return $leaves
}

# Each new register joins the leaf of its own clock gate, or of a clone of it, whose flops lie
# nearest its far loads, and is put among those flops, so within the gate's reach.
set register_leaf [dict create]
foreach entry $eco_registers inst $new_registers {
  set gate [lindex $entry 2]
  set loads [far_loads $inst]
  set best ""
  foreach leaf [gate_leaves $gate] {
    lassign $leaf net gate_inst sinks
    set at [mean $sinks]
    set cost [expr {[llength $loads] ? [distance $at [mean $loads]] : [distance $at [centre $gate_inst]]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $at [$gate_inst getName]] }
  }
  lassign $best cost net at gate_name
  join_net [$inst findITerm CLK] $net
  dict set place [$inst getName] $at
  dict set register_leaf [$inst getName] [list [$net getName] $gate_name]
}

# A gate that drives its flops with no buffer between got 6 flops and 12 new ones on the first
# ECO layouts, and its output slew at TT reached 71.7 ps against the limit of 60. The new flops
# of such a leaf therefore take a clone of the gate of their own, with the gate's clock, enable
# and test enable, beside them. A clone of the gate's own size still gave 62.1 ps on twelve
# flops, so the clone takes the x4 cell. Clones are named as the flow names them.
set eco_clone_master ICGx4_ASAP7_75t_L
set gate_clones {}
set leaf_registers [dict create]
dict for {name leaf} $register_leaf {
  dict lappend leaf_registers [lindex $leaf 0] $name
}
dict for {net_name names} $leaf_registers {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![regexp {^ICG} [[$driver getMaster] getName]]} continue
  set gate [$driver getName]
  regsub {_clone[0-9]+$} $gate {} original
  set number 1
  while {[$block findInst ${original}_clone$number] ne "NULL"} { incr number }
  set clone [odb::dbInst_create $block [$db findMaster $eco_clone_master] ${original}_clone$number]
  foreach pin {CLK ENA SE} { join_net [$clone findITerm $pin] [[$driver findITerm $pin] getNet] }
  set clone_net [odb::dbNet_create $block ${original}_clone${number}_GCLK]
  [$clone findITerm GCLK] connect $clone_net
  set points {}
  foreach name $names {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    $iterm connect $clone_net
    lappend points [dict get $place $name]
    dict set register_leaf $name [list [$clone_net getName] [$clone getName]]
  }
  dict set place [$clone getName] [mean $points]
  dict set is_new [$clone getName] 1
  lappend new_cells $clone
  lappend gate_clones [$clone getName]
  puts "ECO: [llength $names] new registers of $gate on its new clone [$clone getName]"
}

# Logic next to its loads, from the endpoints back
set pending [lmap inst $new_cells {expr {[[$inst getMaster] isSequential] ? [continue] : $inst}}]
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set points [load_points $inst]
    if {[llength $points] == 0} {
      lappend left $inst
    } else {
      dict set place [$inst getName] [mean $points]
    }
  }
  if {[llength $left] == [llength $pending]} { error "ECO: [llength $left] new cells have no placed load" }
  set pending $left
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Scan: each new register goes into the chain in front of the nearest flop of its clock, with
# that flop's enable. Synchronizer stages and the flop after a first stage are passed over,
# so that a first stage still feeds only its second.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend chain_flops $inst
  }
}
set stitched {}
foreach inst $new_registers {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set at [dict get $place [$inst getName]]
  set best ""
  foreach flop $chain_flops {
    set d [distance $at [centre $flop]]
    if {$best ne "" && $d >= [lindex $best 0]} continue
    if {[regexp -- $sync_first_stage_pattern [$flop getName]] || [regexp {u_sync} [$flop getName]]} continue
    set si [[$flop findITerm SI] getNet]
    set previous ""
    foreach iterm [$si getITerms] { if {[$iterm isOutputSignal]} { set previous [$iterm getInst] } }
    if {$previous ne "" && [regexp {u_sync} [$previous getName]]} continue
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $root} continue
    set best [list $d $flop]
  }
  if {$best eq ""} { error "ECO: no chain flop on $root for [$inst getName]" }
  set next [lindex $best 1]
  set si [$next findITerm SI]
  set net [$si getNet]
  join_net [$inst findITerm SI] $net
  join_net [$inst findITerm SE] [[$next findITerm SE] getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $si disconnect
  $net setDoNotTouch $kept
  join_net $si [output_of $inst QN]
  lappend stitched [list [$inst getName] [$next getName]]
}
puts "ECO: [llength $stitched] registers stitched into the scan chains"

# Ports that the new cones read get their buffer, as the flow gives every input.
buffer_inputs
buffer_outputs

# Legal places for the new cells alone
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
}
lock_start
detailed_placement
check_placement -verbose
write_db $flow_dir/eco_netlist.odb

# Timing and hold repair on the nets that the ECO touched: every other net and cell is kept
# as it stands.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach iterm $endpoint_pins { dict set touched [[$iterm getNet] getName] 1 }
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept_cells $inst
}
puts "ECO: repair on [dict size $touched] touched nets, [llength $kept_nets] nets and [llength $kept_cells] cells kept"

estimate_parasitics -placement
report_stage_timing $reports/eco_placed
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$::setup_few_cells_args
unset_dont_use $hold_cells
repair_hold_both_modes $eco_hold_margin {*}$::hold_missed_args
set_dont_use $hold_cells
name_hold_cells $masters $eco_stage
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }

# The start cells stay locked from the first legalization on.
detailed_placement
check_placement -verbose

# Wires of every net with a new, resized or removed pin go back to the router.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $start $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit
mend_route $reports/eco_drc.rpt

# Hold on the extracted routes. An end that the new wires took under the ECO's hold floor, and
# more than a tenth of a picosecond below where it stood at the start, gets a delay cell in front
# of it. The floor lies above the flow's, because sign-off read flop-to-macro ends up to 5 ps
# worse than the router on the first ECO layouts (predictor way 2's wd_in[19]: 9.8 against
# 14.9 ps, and 10.2 against 15.1 ps in release 1.1).
proc end_pin {name} {
  return [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}
set eco_end_hold_floor 15.5
set eco_end_setup_spare 40
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set mended {}
dict for {pin slack} [narrow_hold_ends] {
  set before [expr {[dict exists $start_hold $pin] ? [dict get $start_hold $pin] : 20}]
  if {$slack >= $eco_end_hold_floor || $before - $slack <= 0.1} continue
  if {[llength [end_pin $pin]] != 1 || [get_property [end_pin $pin] slack_max] < $eco_end_setup_spare} {
    puts "ECO: hold end $pin at [format %.1f $slack] ps left as it is"
    continue
  }
  lappend mended [list $pin $before $slack]
}
if {[llength $mended] > 0} {
  remove_fillers
  global_route -start_incremental
  set count 0
  set hold_cells_added {}
  foreach entry $mended {
    lassign $entry pin before slack
    incr count
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [end_pin $pin] \
      -buffer_name hold_${eco_stage}_end_$count -net_name hold_${eco_stage}_end_${count}_net]
    lappend hold_cells_added [$block findInst [get_full_name $cell]]
    puts [format "ECO: hold end %s, %.1f ps at the start, %.1f ps after the route, delay cell %s" \
      $pin $before $slack [get_full_name $cell]]
  }
  detailed_placement
  set nets [dict create]
  foreach inst $hold_cells_added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit
  mend_route $reports/eco_drc.rpt
}
puts "ECO: [llength $mended] hold ends mended after the route"
unlock_start
filler_placement $filler_cells
global_connect
check_placement -verbose

# Record of the edit for the run records and the frozen check's exceptions
set out [open $reports/eco_cells.txt w]
foreach entry $removed { puts $out "removed [lindex $entry 0] [lindex $entry 1]" }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|TAP)} [[$inst getMaster] getName]]} continue
  if {![dict exists $start $name]} {
    puts $out "added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    puts $out "resized $name [lindex [dict get $start $name] 0] [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    puts $out "moved $name"
  }
}
foreach entry $stitched { puts $out "scan [lindex $entry 0] before [lindex $entry 1]" }
dict for {name leaf} $register_leaf { puts $out "clock $name [lindex $leaf 0] [lindex $leaf 1]" }
foreach name $gate_clones { puts $out "clone $name" }
close $out

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
