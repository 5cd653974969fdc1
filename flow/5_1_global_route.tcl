source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Global route
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/5_1_before_repair

# Repair on the routes: setup, hold at both modes, the limits, and hold again
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
speed_up_deep_logic
unset_dont_use $hold_cells
repair_hold_both_modes $route_hold_margin {*}$::hold_missed_args
repair_limits_and_hold $route_hold_margin

# Delay cells and slew buffers from the rounds above can land on a path that setup repair
# had closed (an HB1 on a long crossbar select wire cost 200 ps in one run), so setup gets
# one more round, and hold one more for what that round takes back. The delay cells are
# barred from that setup round, since 37 buffers had become delay cells on the trial's routes.
set_dont_use $hold_cells
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_hold_both_modes $route_hold_margin {*}$::hold_missed_args
detailed_placement
global_route -end_incremental

# Routes laid again after legalization can take a delay cell's wire past its slew limit
# (15 pins, up to 457 ps, in one run), so the limits get one more round on them.
estimate_parasitics -global_routing
if {[slew_violations] > 0} {
  global_route -start_incremental
  repair_limits_and_hold $route_hold_margin
  detailed_placement
  global_route -end_incremental
}

set_dont_use $hold_cells
name_hold_cells $before route
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_antennas -report_file $reports/5_1_antenna.rpt
write_db $flow_dir/5_1_global_route.odb
write_def $flow_dir/5_1_global_route.def
report_stage_timing $reports/5_1_global_route

# Detailed routing starts only from a route that is near closure.
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
if {$setup < -$route_slack_limit || $hold < -$route_slack_limit} {
  error [format "global route misses by too much for detailed routing: setup %.1f ps, hold %.1f ps" $setup $hold]
}
