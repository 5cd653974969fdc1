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

# Tree
# The SRAM clock pins stay on the register tree: the builder gives each its own leaf buffer
# and balances it with the flops, which is checked and tuned below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

# One buffer for each SRAM clock pin
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/$macro_clock_pin is not driven by a tree buffer"
  }
  if {[llength [$net getITerms]] > 2} {
    set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [list "[$inst getName]/$macro_clock_pin"] \
      -buffer_name $name -net_name ${name}_clk
    set driver [driver_of [$pin getNet]]
  }
  lappend macro_buffers [$driver getInst]
}
puts "SRAM clock pins, each on its own buffer: [llength $macro_buffers]"

# Double width and spacing on the trunks, and on the long wires to the SRAM clock pins,
# whose 25 fF at the end of up to 45 um of wire (the predictor's pins face the channels
# between its macros) would otherwise slow the edge.
create_ndr -name clock_trunk -width *2 -spacing *2
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers 0
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_sink $iterm]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { incr macros } else { incr registers }
  }
  if {$registers == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "clock nets with the double rule: $ruled"

# SRAM clocks
# Each SRAM leaf buffer takes the tap (its parent net or the one above) and the size that
# bring the SRAM clock closest to a little before the mean of the flops at SS, which
# spares hold cells into the SRAMs. A tap takes two SRAM buffers at most.
proc macro_pin_of {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins "[[$iterm getInst] getName]/$::macro_clock_pin"]
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $macro_clock_early / 2.0}]
puts [format "mean flop clock arrival at SS %.1f ps, SRAM target %.1f ps" $mean $target]

set taken [dict create]
foreach buffer $macro_buffers {
  set pin [macro_pin_of $buffer]
  set parent [[$buffer findITerm A] getNet]
  set taps [list $parent]
  set above [driver_of $parent]
  if {$above ne "" && [regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
    set grandparent [[[$above getInst] findITerm A] getNet]
    if {![dict exists $taken $grandparent] || [dict get $taken $grandparent] < 2} {
      lappend taps $grandparent
    }
  }
  set best ""
  foreach tap $taps {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    foreach size $macro_clock_buffers {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set time [arrival $pin slow]
      set miss [expr {abs($time - $target) + ($time > $mean ? 10.0 : 0.0)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap $size $time]
      }
    }
  }
  lassign $best miss tap size time
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  $buffer swapMaster [$db findMaster $size]
  if {$tap ne $parent} { dict incr taken $tap }
  puts [format "%s: %s on %s, %.1f ps" [get_full_name $pin] $size [$tap getName] $time]
}
detailed_placement
estimate_parasitics -placement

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

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

# Reports at SS (setup) and FF (hold), func mode
set reports $flow_dir/reports
file mkdir $reports
report_stage_timing $reports/4_cts
