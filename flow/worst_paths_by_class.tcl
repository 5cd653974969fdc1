# Cell mix and worst setup paths of one stage's database (PATHS_STAGE, PATHS_DB), one line a
# path in PATHS_OUT, which scripts/paths_by_class.py sorts into classes
source flow/settings.tcl
set stage $::env(PATHS_STAGE)
set out [open $::env(PATHS_OUT) w]

if {$stage in {2_grid 3_place}} {
  read_libraries
  read_db $::env(PATHS_DB)
} else {
  read_corner_libraries
  read_db $::env(PATHS_DB)
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_layer_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell mix and utilization of the core
set cells 0
set area 0.0
set tap_area 0.0
set macro_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $out [format "cells\t%d\tarea\t%.1f\ttaps\t%.1f\tmacros\t%.1f\tcore\t%.1f\tRVT\t%d\tLVT\t%d\tSLVT\t%d" \
  $cells $area $tap_area $macro_area $core_area $vt_count(R) $vt_count(L) $vt_count(SL)]
if {$stage eq "2_grid"} {
  close $out
  exit
}

# Parasitics as the stage judged them
# A placed database can also be timed on a trial global route (PATHS_ROUTE=1), which shows
# what the crossbar's long nets lose on the routes long before the route stage.
if {$stage eq "3_place"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(PATHS_ROUTE)] && $::env(PATHS_ROUTE)} {
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} elseif {$stage eq "4_cts"} {
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  if {![grt::have_routes]} { error "$::env(PATHS_DB) holds no global routes" }
  estimate_parasitics -global_routing
}

set scene_args [expr {$stage eq "3_place" ? {} : {-scene slow}}]
puts $out [format "setup\t%.2f\ttns\t%.2f\tfailing\t%d" \
  [worst_slack -max {*}$scene_args] [total_negative_slack -max {*}$scene_args] [sta::endpoint_violation_count max]]
if {$stage ne "3_place"} {
  puts $out [format "hold\t%.2f\ttns\t%.2f" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
}

# Kind of a path's end: port, macro, clock gate or flop
proc pin_kind {pin} {
  set block [ord::get_db_block]
  set inst [$pin instance]
  if {$inst eq "NULL" || [get_full_name $inst] eq ""} { return port }
  set master [[$block findInst [get_full_name $inst]] getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* [$master getName]]} { return gate }
  return flop
}

# Centre of a pin's cell or port, in um
proc pin_place {pin} {
  set block [ord::get_db_block]
  set inst [$pin instance]
  if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$block findInst [get_full_name $inst]] getBBox]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "-" : [get_full_name $clock]}]
}

# One line a path: the worst path to each endpoint, for every failing endpoint and at least the
# worst 500. The wire is the Manhattan distance between the cells along the path.
set count [expr {max([sta::endpoint_violation_count max], 500)}]
set ends [find_timing_paths -path_delay max {*}$scene_args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

# The worst few into and out of the macros and each interface's ports as well, which the list
# above can miss
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [get_cells [$inst getName]] : [continue]}}]
set sides [list [list -to [get_pins -of_objects $macros -filter "direction == input"]] [list -from $macros]]
foreach prefix {pd_ dq_ be_ apb_ scan_} {
  set inputs [get_ports -quiet -filter "direction == input" $prefix*]
  set outputs [get_ports -quiet -filter "direction == output" $prefix*]
  if {[llength $inputs]} { lappend sides [list -from $inputs] }
  if {[llength $outputs]} { lappend sides [list -to $outputs] }
}
foreach side $sides {
  lappend ends {*}[find_timing_paths -path_delay max {*}$scene_args {*}$side -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]
}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set masters {}
  set wire 0.0
  set longest 0.0
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set here [pin_place $pin]
    if {$last ne ""} {
      set hop [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set last $here
    if {[pin_kind $pin] ne "port" && [get_property $pin direction] eq "output" && $pin ne $start} {
      lappend masters [get_property [$pin instance] ref_name]
    }
  }
  puts $out [join [list path [format %.2f [get_property $path_end slack]] \
    [get_full_name $start] [pin_kind $start] [clock_name [get_property $path_end startpoint_clock]] \
    [get_full_name $end] [pin_kind $end] [clock_name [get_property $path_end endpoint_clock]] \
    [format %.1f $wire] [format %.1f $longest] [join $masters ,]] "\t"]
}
close $out
