# Tekoa-LB flow settings, by stage
#
# The constraints set globals of their own (scan_enable, core_period and the port delays)
# when they are read, so no name here may be one of them.

set design tekoa_lb
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count 8

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_32x46 fakeram7_256x34}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set start_utilization 0.62
set aspect_ratio 1.6
set core_margin 1.08
set macro_halo_x 3.0
set macro_halo_y 1.08
set min_row_beside_macro 14.0
set body_master fakeram_32x46
set body_rows 4
set body_columns 8
set body_channel 6.0
set body_pair_gap 1.0
set body_row_gap 1.08
set body_centre_y 0.52
set predictor_master fakeram7_256x34
set predictor_gap 5.0
set pin_layers_north_south {M5 M7}
set pin_layers_east_west {M4 M6}
set pin_sides {pd_ north dq_ south be_ east apb_ west scan_ west}
set centre_pins {clk rst_n}
set pin_groups {pd_slot 46 dq_lane_slot 46 dq_lane_iter 6 dq_lane_offset 6}
# Signals may use M1 to M7. M1 is left to the cells' own pins, as is usual on this kit.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Scan
set scan_chains 17
set scan_chain_clocks {clk 16 apb_pclk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_pattern {u_sync.*(stage1|meta)}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_fanout 24

# Power grid
set tap_distance 25
set supply_pin_layer M9

# Placement
set place_density 0.72
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs] { read_lef $lef }
  foreach master $::macro_masters { read_lef $::platform/lef/$master.lef }
  foreach lib $::slow_libs { read_liberty $lib }
  foreach master $::macro_masters { read_liberty $::platform/lib/NLDM/$master.lib }
}

proc set_layer_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
