# Registers placed from the data flow
#
# Each group below is put in rows of its own and held there through global placement, as the
# address registers are, so that the logic between them is placed around them. The cells are
# released after global placement and legalized with the rest.
#
# The crossbar's lane registers are left to the placer. Held in a column for each lane under
# the body array, e2 selects beside the e3 slots, they left no room there for the 32-to-1
# gathers, which went west of the array, and the select to slot paths grew to 250 to 365 um.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
# Share of a row that the held registers take, which leaves room for the logic beside them
set held_row_fill 0.5

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Holds a cell with its lower left corner at (x, y) in database units, on the site grid
proc hold_at {inst x y} {
  set core $::core
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $::row_height))}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $::site_width) * $::site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend ::held $inst
}

# Fills rows between x0 and x1 from y_top downwards, in the order given
proc hold_in_rows {insts x0 x1 y_top} {
  if {[llength $insts] == 0} { return $y_top }
  set widths [lmap inst $insts {[$inst getMaster] getWidth}]
  set mean [expr {[tcl::mathop::+ {*}$widths] / double([llength $widths])}]
  set per_row [expr {max(1, round(($x1 - $x0) * $::held_row_fill / $mean))}]
  set step [expr {($x1 - $x0) / double($per_row)}]
  set index 0
  foreach inst $insts {
    set row [expr {$index / $per_row + 1}]
    set x [expr {round($x0 + ($index % $per_row) * $step)}]
    hold_at $inst $x [expr {$y_top - $row * $::row_height}]
    incr index
  }
  return [expr {$y_top - ($index + $per_row - 1) / $per_row * $::row_height}]
}

# Predictor lookup registers
# The lookup address is decoded from the head entry of the input stage within one cycle, so
# the entry registers that it reads stand beside the predictor's address pins. Port registers
# stay at their pins, since their inputs have only the port budget.
set lookup_pins {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $predictor_master} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr_in|ce_in)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend lookup_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$iterm getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set predictor_x0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $predictor_master ? [[$inst getBBox] xMin] : [continue]}
}]]

set lookup_registers {}
foreach cell [get_fanin -to $lookup_pins -flat -only_cells -startpoints_only] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![is_register $inst] || [$inst isFixed]} continue
  if {![string match u_input.* [plain_name $inst]]} continue
  set from_port 0
  foreach start [get_fanin -to [get_pins "[get_full_name $cell]/D"] -flat -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} { set from_port 1 }
  }
  if {!$from_port} { lappend lookup_registers [list [plain_name $inst] $inst] }
}
set lookup_width [expr {round(12.0 * $dbu)}]
set lookup_x1 [expr {$predictor_x0 - round(($macro_halo_x + 0.5) * $dbu)}]
set lookup_top [expr {min([$core yMax], [tcl::mathfunc::max {*}$pin_ys] + 4 * $row_height)}]
set bottom [hold_in_rows [lmap entry [lsort -dictionary -index 0 $lookup_registers] {lindex $entry 1}] \
  [expr {$lookup_x1 - $lookup_width}] $lookup_x1 $lookup_top]
puts [format "lookup registers: %d west of the predictor, y %.1f to %.1f um" [llength $lookup_registers] \
  [expr {$bottom / double($dbu)}] [expr {$lookup_top / double($dbu)}]]

# Output registers
# A dq_ output has only what its port budget leaves inside the block, so each register and the
# inverter behind its QN stand right over the pin. They take as many rows along the south edge
# as their widths need at the held fill.
set chains {}
set total_width 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match dq_* [$bterm getName]]} continue
  set chain [register_chain [$bterm getNet]]
  if {[llength $chain] == 0} continue
  set box [$bterm getBBox]
  lappend chains [list [expr {([$box xMin] + [$box xMax]) / 2}] $chain]
  foreach inst $chain { incr total_width [[$inst getMaster] getWidth] }
}
set chains [lsort -integer -index 0 $chains]
set span [expr {[lindex $chains end 0] - [lindex $chains 0 0] + 1}]
set output_rows [expr {int(ceil($total_width / ($span * $held_row_fill)))}]
set index 0
foreach entry $chains {
  lassign $entry x chain
  set y [expr {[$core yMin] + ($index % $output_rows) * $row_height}]
  set x [expr {$x - [[[lindex $chain end] getMaster] getWidth] / 2}]
  foreach inst [lreverse $chain] {
    hold_at $inst $x $y
    incr x [[$inst getMaster] getWidth]
  }
  incr index
}
puts "output registers: [llength $chains] over their south pins in $output_rows rows"
