# Port budgets by interface, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Predecode, north edge
set pd_inputs [get_ports {pd_valid pd_pc[*] pd_slot[*]}]
set pd_outputs [get_ports {pd_ready pd_redirect_valid pd_redirect_pc[*]}]
set_input_delay {*}$core -max $pd_delay $pd_inputs
set_input_delay {*}$core -min 0 $pd_inputs
set_output_delay {*}$core -max $pd_delay $pd_outputs
set_output_delay {*}$core -min 0 $pd_outputs

# Decode queue, south edge
set dq_outputs [get_ports {dq_valid dq_pc[*] dq_tag[*] dq_lane_slot[*] dq_lane_iter[*] dq_lane_offset[*]}]
set_input_delay {*}$core -max $dq_delay [get_ports dq_credit]
set_input_delay {*}$core -min 0 [get_ports dq_credit]
set_output_delay {*}$core -max $dq_delay $dq_outputs
set_output_delay {*}$core -min 0 $dq_outputs

# Back end, east edge
# The squash valid and tag also clear the D inputs of dq_valid and pd_redirect_valid in the same cycle,
# so those two paths get only what this budget leaves of the cycle, like every other be_ input.
set be_inputs [get_ports {be_squash_* be_retire_* be_branch_*}]
set_input_delay {*}$core -max $be_delay $be_inputs
set_input_delay {*}$core -min 0 $be_inputs

# APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan, west edge
# Chains 0 to 15 run on clk and chain 16 on apb_pclk. The enable reaches both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set half_core [expr {$core_period / 2.0}]
set_input_delay {*}$core -max $half_core [get_ports [concat $core_scan_in scan_en]]
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en]]
set_output_delay {*}$core -max $half_core [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
