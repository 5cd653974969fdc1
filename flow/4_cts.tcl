source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/3_place.odb
read_sdc $::env(SDC)
set_layer_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates beside their registers
source flow/clock_gate_clones.tcl
detailed_placement

# Nearest place for a cell of the given size beside a pin, clear of the macro halos and the
# placement blockages, along the four straight runs away from the pin. A run ends where it
# meets a macro, since a leaf across a macro leaves its wire to climb over it and come back
# down to the pin, which crowded the rows at the west end of the body array.
proc beside_pin {iterm width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::macro_halo_x * $dbu)}]
  set halo_y [expr {round($::macro_halo_y * $dbu)}]
  set macros {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set box [$iterm getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {round(0.054 * $dbu)}]
  set edge [expr {round(0.1 * $dbu)}]
  set best ""
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    for {set distance $step} {$distance < 100 * $dbu} {incr distance $step} {
      set x [expr {$x0 + $dx * $distance - ($dx < 0 ? $width : $dx > 0 ? 0 : $width / 2)}]
      set y [expr {$y0 + $dy * $distance - ($dy < 0 ? $height : $dy > 0 ? 0 : $height / 2)}]
      if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} break
      set px [expr {$x0 + $dx * $distance}]
      set py [expr {$y0 + $dy * $distance}]
      set inside 0
      foreach macro $macros {
        lassign $macro ox0 oy0 ox1 oy1
        if {$px > $ox0 + $edge && $px < $ox1 - $edge && $py > $oy0 + $edge && $py < $oy1 - $edge} { set inside 1 }
      }
      if {$inside} break
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x < $ox1 && $x + $width > $ox0 && $y < $oy1 && $y + $height > $oy0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free place beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 1 2]
}

# SRAM clock gates beside their macros' clock pins
# The builder hangs each gate on a net near where the gate stands. Placed far from its macro,
# a gate later moved to the pin stretched that net: one leaf that the gates at the north end
# of the body array reached came to 130 um and 80 ps of slew at TT.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set driver [driver_of [$pin getNet]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/$macro_clock_pin is not driven by a clock gate"
  }
  set gate [$driver getInst]
  lassign [beside_pin $pin [[$gate getMaster] getWidth] [[$gate getMaster] getHeight]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Tree
# The SRAM clock gates stay on the register tree, which balances each one as a sink with its
# macro below it. The leaves are put in and the gates tuned below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

# SRAM clocks: gate and one leaf buffer beside each macro clock pin
# The x2 gate cannot drive the 25 fF pin alone (95 ps of slew at TT), so whatever the builder
# put below the gate is replaced by one leaf buffer.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set pin [$inst findITerm $macro_clock_pin]
  set buffers {}
  set net [$pin getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "[$inst getName]/$macro_clock_pin has no clock gate above it"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} break
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      error "[$inst getName]/$macro_clock_pin is driven by [$cell getName], not by buffers below its gate"
    }
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
  }
  set gate $cell
  set gated [[$gate findITerm GCLK] getNet]
  if {[llength [$gated getITerms]] != 2} {
    error "[$gate getName] clocks more than [$inst getName]"
  }
  $pin disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  $pin connect $gated

  lassign [beside_pin $pin [[$gate getMaster] getWidth] [[$gate getMaster] getHeight]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  insert_buffer -buffer_cell [lindex $macro_clock_buffers end] -load_pins [list "[$inst getName]/$macro_clock_pin"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clk
  puts [format "%s: %d tree buffers replaced, gate and leaf at (%.1f, %.1f)" [$inst getName] [llength $buffers] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# Double width and spacing on the trunks, and on the long wires to the SRAM clock pins,
# whose 25 fF at the end of up to 45 um of wire (the predictor's pins face the channels
# between its macros) would otherwise slow the edge.
create_ndr -name clock_trunk -width *2 -spacing *2
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} { incr registers }
  }
  if {$registers == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "clock nets with the double rule: $ruled"

# Taps and sizes of the SRAM clocks
# Each gate may take its clock from the net the builder gave it, from the two nets above that,
# or from one of the nearest other ungated nets of the tree whose driver lies within the tap
# reach and leaves the gate and leaf about 45 to 100 ps to the target. Each tap, gate size and
# leaf size is timed, and the one nearest the target is kept. The flops' means move as gates
# take new taps, so a second round takes up the SRAMs that the first left outside their window.
#
# The placement estimate misjudges the trunks by region: on the routed tree the predictor's
# branch came out 15 ps early of its flops' mean and the south end of the body array 10 ps
# late, where the estimate had both within 5 ps. A trial global route foresaw most of that, so
# a third round moves each target by the difference between the two estimates of the SRAM's
# offset and takes up the SRAMs that the trial route puts outside their window.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set macro_flop_pins [macro_flops]

set tree [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver [driver_of $net]
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    dict set tree $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [late_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { lappend queue $output }
  }
}
puts "ungated clk tree nets: [dict size $tree]"

proc sram_clock_offsets {flops} {
  set offsets [dict create]
  foreach item [macro_clock_cells] {
    set inst [lindex $item 0]
    dict set offsets [$inst getName] [expr {[late_arrival [get_pins "[$inst getName]/$::macro_clock_pin"] slow] \
      - [mean_late_arrival [dict get $flops [$inst getName]] slow]}]
  }
  return $offsets
}

set added [dict create]
set corrections [dict create]
foreach round {1 2 3} {
  if {$round == 3} {
    foreach {layer share} $route_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set routed [sram_clock_offsets $macro_flop_pins]
    estimate_parasitics -placement
    dict for {name offset} [sram_clock_offsets $macro_flop_pins] {
      dict set corrections $name [expr {[dict get $routed $name] - $offset}]
      puts [format "SRAM clock, trial route: %s offset %.1f ps, %.1f ps placed" $name [dict get $routed $name] $offset]
    }
  }
  foreach item [macro_clock_cells] {
    lassign $item inst gate leaf
    set correction [expr {$round == 3 ? [dict get $corrections [$inst getName]] : 0.0}]
    set mean [mean_late_arrival [dict get $macro_flop_pins [$inst getName]] slow]
    set target [expr {$mean - $macro_clock_lead - $correction}]
    set offset [expr {[late_arrival [get_pins "[$inst getName]/$macro_clock_pin"] slow] + $correction - $mean}]
    if {$round > 1 && $offset >= -$macro_clock_window && $offset <= 0} continue

    set own [[$gate findITerm CLK] getNet]
    set taps [list $own]
    set net $own
    for {set level 0} {$level < 2} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      lappend taps $net
    }
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    dict for {net place} $tree {
      lassign $place x y driven
      if {$net in $taps} continue
      if {[dict exists $added $net] && [dict get $added $net] >= $macro_clock_taps_per_net} continue
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $macro_clock_tap_reach * $dbu} continue
      if {$driven < $target - 100 || $driven > $target - 45} continue
      lappend near [list $distance $net]
    }
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$macro_clock_near_taps - 1}]] {
      lappend taps [lindex $entry 1]
    }
    lassign [size_sram_clock $inst $gate $leaf $taps $target 1] gate_size tap size time
    if {$tap ne $own} {
      dict incr added $tap
      if {[dict exists $added $own]} { dict incr added $own -1 }
    }
    puts [format "SRAM clock, round %d: %s with %s on %s and %s, %.1f ps against a target of %.1f ps, %d taps tried" \
      $round [$inst getName] $gate_size [$tap getName] $size $time $target [llength $taps]]
  }
  estimate_parasitics -placement
}
report_macro_clocks $macro_flop_pins
report_clock_spread
write_db $flow_dir/4_1_tree.odb

# Scan enable tree, on the clock gates' new places
source flow/scan_enable_tree.tcl
detailed_placement
estimate_parasitics -placement

# Setup at SS, then hold at both corners. Delay cells are freed for hold alone, and every
# cell that hold repair adds is named with the hold prefix.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
speed_up_deep_logic
unset_dont_use $hold_cells
repair_hold_both_modes $hold_margin
repair_limits_and_hold $hold_margin
set_dont_use $hold_cells
source flow/port_buffers.tcl
buffer_inputs
buffer_outputs

# Hold cells before the SRAMs' address pins can take what setup those paths had.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$::setup_few_cells_args
name_hold_cells $before cts

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_spread
report_macro_clocks $macro_flop_pins
report_sram_enables

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

# Reports at SS (setup) and FF (hold), func mode
set reports $flow_dir/reports
file mkdir $reports
report_stage_timing $reports/4_cts
