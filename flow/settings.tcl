# Tekoa-LB flow settings, by stage
#
# The constraints set globals of their own (scan_enable, core_period and the port delays)
# when they are read, so no name here may be one of them.

set design tekoa_lb
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count 8

# The router's own repair options (hold_missed_args, setup_few_cells_args)
source $::env(PNR_OPTIONS)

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
# Nets above the leaves span much of the die, and their wire, not the pins, sets the slew:
# at six to a net, a BUFx12f three levels up gave 327 ps on the routes.
set scan_enable_trunk_fanout 4
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Power grid
set tap_distance 25
set supply_pin_layer M9

# Placement
set place_density 0.72
set clock_ports {clk apb_pclk}
set port_buffer BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Spare cells
# Groups stand on a grid of about this pitch, rounded so that whole columns and rows span the
# core. Spare distances are Manhattan, in um.
set spare_pitch 20.0
set spare_merge_distance 10.0
# Every placed logic cell must lie within this of a group on the routed layout.
set spare_reach 25.0
# A group's flops take apb_pclk within this of a flop of spare_apb_cells on apb_pclk, its
# synchronizer stages not counted, and clk otherwise.
set spare_apb_distance 30.0
set spare_apb_cells u_apb_regs.*
set spare_mix {nand {NAND2x1_ASAP7_75t_R 2} nor {NOR2x1_ASAP7_75t_R 2} inv {INVx1_ASAP7_75t_R 2} xor {XOR2x1_ASAP7_75t_R 1} ao {AO22x1_ASAP7_75t_R 1} oai {OAI21x1_ASAP7_75t_R 1} buf {BUFx4_ASAP7_75t_R 1} flop {SDFHx1_ASAP7_75t_R 2}}
set spare_tie {tie TIELOx1_ASAP7_75t_R}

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

# Corners: setup at SS, hold at FF. The SRAM views are typical only, so the same view
# serves both corners, with the derate from the constraints.
set fast_libs [string map {_SS_ _FF_} $slow_libs]

proc read_corner_libraries {} {
  define_corners slow fast
  foreach lef [concat [list $::tech_lef] $::cell_lefs] { read_lef $lef }
  foreach master $::macro_masters { read_lef $::platform/lef/$master.lef }
  foreach corner {slow fast} libs [list $::slow_libs $::fast_libs] {
    foreach lib $libs { read_liberty -corner $corner $lib }
    foreach master $::macro_masters { read_liberty -corner $corner $::platform/lib/NLDM/$master.lib }
  }
}

# Clock tree
set clock_trunk_layers M5-M7
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 15
# A gate's registers are kept within this distance (Manhattan, um) of the gate or of a clone
# of it. The check allows 70 um on the final layout (derived in the block plan, Clock tree),
# and legalization and repair move cells after the clones are placed.
set clock_gate_clone_reach 60
set macro_clock_pin clk
set macro_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The gate cells are alike but for their drive, so the gate of an SRAM is sized with its leaf.
set macro_clock_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Each SRAM clock aims this far before the mean late arrival at SS of the flops that the SRAM
# exchanges data with, and is trimmed when it leaves the window that ends at that mean.
set macro_clock_lead 5
set macro_clock_window 10
# Taps that an SRAM gate may take, besides the net that the tree builder gave it
set macro_clock_tap_reach 50
set macro_clock_near_taps 6
set macro_clock_taps_per_net 2
# Clock slew at SS allowed at an SRAM pin. The limit of 60 ps holds at TT, and 70 ps at SS came
# to 52 ps at TT on the predictor's 42 um leaf wires.
set macro_clock_slew_limit 70
# The gate's clock pin is a stage ahead of the macro's, so its enable has that much less of the
# cycle, and a slow gate cell or an early tap eats into it. Each picosecond of enable setup
# slack at SS under this margin counts as two of miss.
set macro_clock_enable_margin 30
# The ECO trims the leaves with these sizes in each threshold voltage.
set macro_clock_trim_buffers {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set threshold_voltages {R L SL}

# Late rising clk arrival at a pin
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean_late_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [late_arrival $pin $corner]}] }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the flops that each SRAM exchanges data with: the flops that start the paths
# into its inputs and those that end the paths from its outputs, as the clock check finds them.
proc macro_flops {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set flops [string map {\\ ""} [$inst getName]] [get_pins "[$inst getName]/CLK"]
    }
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || $name eq $::macro_clock_pin} continue
      set pin [get_pins "[$inst getName]/$name"]
      if {[$iterm isInputSignal]} { lappend inputs $pin } elseif {[$iterm isOutputSignal]} { lappend outputs $pin }
    }
    set pins [dict create]
    foreach cell [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
                    [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[dict exists $flops $name]} { dict set pins $name [dict get $flops $name] }
    }
    if {[dict size $pins] == 0} { error "[$inst getName] exchanges data with no flop" }
    dict set found [$inst getName] [dict values $pins]
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Each SRAM with the gate and the leaf buffer of its clock
proc macro_clock_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set leaf [[driver_of [[$inst findITerm $::macro_clock_pin] getNet]] getInst]
    set gate [[driver_of [[$leaf findITerm A] getNet]] getInst]
    if {![regexp {^BUF} [[$leaf getMaster] getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$::macro_clock_pin is not driven by a leaf buffer below its clock gate"
    }
    lappend found [list $inst $gate $leaf]
  }
  return $found
}

# Miss added for a pin slew over the limit (20 ps) and for enable setup slack under its margin
proc sram_clock_penalty {pin gate} {
  set penalty [expr {[get_property $pin slew_max] > $::macro_clock_slew_limit ? 20.0 : 0.0}]
  set enable [get_property [get_pins "[$gate getName]/ENA"] slack_max]
  return [expr {$penalty + 2.0 * max(0.0, $::macro_clock_enable_margin - $enable)}]
}

# Times each tap with each leaf size, and the two best taps with the larger gates as well, and
# keeps the SRAM clock arrival at SS nearest the target. The larger gates are tried only when
# the smallest leaves the target by more than a picosecond. A new tap slows the net's other
# loads, and each picosecond of that counts as two of miss, since the tree builder balanced
# them. Parasitics are estimated afresh for each try only when asked, since a new tap needs
# them and a resize on extracted routes must keep them.
proc size_sram_clock {inst gate leaf taps target estimate} {
  set db [ord::get_db]
  set pin [get_pins "[$inst getName]/$::macro_clock_pin"]
  set clock [$gate findITerm CLK]
  set own [$clock getNet]
  set tried {}
  foreach gate_size $::macro_clock_gates {
    $gate swapMaster [$db findMaster $gate_size]
    foreach tap $taps {
      set loads {}
      if {$tap ne $own} {
        foreach iterm [$tap getITerms] {
          if {[$iterm isInputSignal] && [llength $loads] < 6} {
            set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend loads [list $load [late_arrival $load slow]]
          }
        }
      }
      if {[$clock getNet] ne $tap} {
        $clock disconnect
        $clock connect $tap
      }
      set shift ""
      foreach size [lreverse $::macro_clock_buffers] {
        $leaf swapMaster [$db findMaster $size]
        if {$estimate} { estimate_parasitics -placement }
        if {$shift eq ""} {
          set shift 0.0
          foreach entry $loads {
            lassign $entry load before
            set shift [expr {max($shift, [late_arrival $load slow] - $before)}]
          }
        }
        set time [late_arrival $pin slow]
        set miss [expr {abs($time - $target) + 2.0 * $shift + [sram_clock_penalty $pin $gate]}]
        lappend tried [list $miss $gate_size $tap $size $time]
        # The largest leaf is the fastest, so a tap that is late with it is late with every one.
        if {$size eq [lindex $::macro_clock_buffers end] && $time > $target + 3} break
      }
    }
    set tried [lsort -real -index 0 $tried]
    if {[lindex $tried 0 0] <= 1.0} break
    if {$gate_size eq [lindex $::macro_clock_gates 0]} {
      set best_taps {}
      foreach entry $tried {
        if {[lindex $entry 2] ni $best_taps} { lappend best_taps [lindex $entry 2] }
      }
      set taps [lrange $best_taps 0 1]
    }
  }
  lassign [lindex $tried 0] miss gate_size tap size time
  $gate swapMaster [$db findMaster $gate_size]
  if {[$clock getNet] ne $tap} {
    $clock disconnect
    $clock connect $tap
  }
  $leaf swapMaster [$db findMaster $size]
  return [list $gate_size $tap $size $time]
}

# SRAMs whose clock lies outside the window before the mean of their flops at SS, each as
# {macro gate leaf mean}
proc sram_clock_misses {flops} {
  set found {}
  foreach item [macro_clock_cells] {
    lassign $item inst gate leaf
    set mean [mean_late_arrival [dict get $flops [$inst getName]] slow]
    set time [late_arrival [get_pins "[$inst getName]/$::macro_clock_pin"] slow]
    if {$time < $mean - $::macro_clock_window || $time > $mean} {
      lappend found [list $inst $gate $leaf $mean]
    }
  }
  return $found
}

# Footprint of a cell: its threshold voltage twins share the layout and pins.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

# Trims each SRAM clock on its own tap, on the present parasitics, with every leaf size and
# threshold voltage and with the gate's threshold voltage. The gate keeps its size, since a new
# gate footprint would take the wires off its tap, which other gates and flops share. A new leaf
# size costs 3 ps of miss: it takes the leaf's own nets back to the router, which routed one
# such wire 10 ps slower than the one it replaced.
# Threshold voltages are set at once, and new leaf sizes are returned as {leaf master} for the
# caller to set inside its incremental route. The SRAMs left as they were are returned apart.
proc trim_sram_clocks {srams} {
  set db [ord::get_db]
  set resized {}
  set unchanged {}
  foreach item $srams {
    lassign $item inst gate leaf mean
    set target [expr {$mean - $::macro_clock_lead}]
    set pin [get_pins "[$inst getName]/$::macro_clock_pin"]
    set gate_was [[$gate getMaster] getName]
    set leaf_was [[$leaf getMaster] getName]
    set best ""
    foreach gate_vt $::threshold_voltages {
      $gate swapMaster [$db findMaster [footprint $gate_was]_ASAP7_75t_$gate_vt]
      foreach size $::macro_clock_trim_buffers {
        foreach vt $::threshold_voltages {
          set master ${size}_ASAP7_75t_$vt
          $leaf swapMaster [$db findMaster $master]
          set time [late_arrival $pin slow]
          set miss [expr {abs($time - $target) + [sram_clock_penalty $pin $gate] \
            + ($size ne [footprint $leaf_was] ? 3.0 : 0.0)}]
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss [[$gate getMaster] getName] $master $time]
          }
        }
      }
    }
    lassign $best miss gate_master leaf_master time
    $gate swapMaster [$db findMaster $gate_master]
    if {[footprint $leaf_master] eq [footprint $leaf_was]} {
      $leaf swapMaster [$db findMaster $leaf_master]
    } else {
      $leaf swapMaster [$db findMaster $leaf_was]
      lappend resized [list $leaf $leaf_master]
    }
    if {$gate_master eq $gate_was && $leaf_master eq $leaf_was} { lappend unchanged $inst }
    puts [format "SRAM clock trim: %s with %s and %s, %.1f ps against a target of %.1f ps" \
      [$inst getName] $gate_master $leaf_master $time $target]
  }
  return [list $resized $unchanged]
}

# SRAM clock arrivals at SS against the mean of their flops
proc report_macro_clocks {flops} {
  set offsets {}
  foreach item [macro_clock_cells] {
    lassign $item inst gate leaf
    set mean [mean_late_arrival [dict get $flops [$inst getName]] slow]
    set time [late_arrival [get_pins "[$inst getName]/$::macro_clock_pin"] slow]
    lappend offsets [list [expr {$time - $mean}] [$inst getName]]
    puts [format "SRAM clock %s: %.1f ps, flops %.1f ps, offset %.1f ps, %s, %s on %s" [$inst getName] $time $mean \
      [expr {$time - $mean}] [[$gate getMaster] getName] [[$leaf getMaster] getName] [[[$gate findITerm CLK] getNet] getName]]
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "SRAM clock offsets at SS: %.1f ps (%s) to %.1f ps (%s)" {*}[lindex $offsets 0] {*}[lindex $offsets end]]
}

# Worst setup slack at the enables of the SRAM clock gates, predictor and body store apart
proc report_sram_enables {} {
  foreach {group pattern} {predictor u_predictor.* body u_replay.u_store.*} {
    set worst ""
    foreach item [macro_clock_cells] {
      lassign $item inst gate leaf
      if {![string match $pattern [$inst getName]]} continue
      set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [$gate getName]] }
    }
    puts [format "SRAM gate enables, %s: worst setup slack %.1f ps at %s/ENA" $group {*}$worst]
  }
}

# Timing repair after the tree
set setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10
set hold_prefix hold_
# Shift mode: one file beside the functional ones, the same at both grades
set shift_sdc [file join [file dirname $::env(SDC)] tekoa_lb.shift.sdc]

set slew_margin 10

# Hold in the functional mode, then in shift: the scan paths are timed only with the
# enable at 1, so the shift constraints are read for one round and the functional ones
# read back.
#
# Buffers can end up as delay cells, and wires and legalization move the slack of a path after
# its delay cell went in: on the 1.2 GHz trial's global routes an HB1 that had been a buffer sat
# on a crossbar select net, and a hold cell after the gather of an e3 slot register, on the two
# worst setup ends. So each round ends by taking the delay cells off the paths under the hold
# setup margin and mending the ends that this leaves short of hold on their branches.
proc repair_hold_both_modes {margin args} {
  repair_timing -hold -hold_margin $margin {*}$args
  read_sdc $::shift_sdc
  repair_timing -hold -hold_margin $margin {*}$args
  read_sdc $::env(SDC)
  take_delay_cells_off_late_paths
  repair_hold_on_branches $margin
}

# Hold repair does not check the slew limit, and a weak delay cell on a long wire or an
# SRAM pin breaks it. The limits are mended while the delay cells are still free, so that
# a delay cell can be sized up, and the ends that this costs hold are mended again.
proc repair_limits_and_hold {margin} {
  for {set round 1} {$round <= 3} {incr round} {
    with_enable_free { repair_design -slew_margin $::slew_margin }
    repair_hold_both_modes $margin {*}$::hold_missed_args
    set missed [slew_violations]
    puts "limits and hold, round $round: limits missed $missed"
    if {$missed == 0} break
  }
}

# Setup slack that every path through a delay cell keeps
set hold_setup_margin 20
set branch_hold_cell HB1xp67_ASAP7_75t_R
set branch_hold_cells_per_end 4
set branch_hold_count 0

# Delay cells on paths under the hold setup margin: added ones are taken out, and buffers that
# became delay cells are buffers again.
proc take_delay_cells_off_late_paths {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set removed {}
  set nets {}
  set restored 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[get_property [get_pins "[$inst getName]/Y"] slack_max] >= $::hold_setup_margin} continue
    if {[regexp "^(${::hold_prefix}|hold\\d|branch_hold_)" [$inst getName]]} {
      lappend removed [get_cells [$inst getName]]
      foreach pin {A Y} { lappend nets [[[$inst findITerm $pin] getNet] getName] }
    } else {
      $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
      incr restored
    }
  }
  if {[llength $removed]} { remove_buffers $removed }
  # On a routed design the joined net keeps the wire of one side only, so it is routed again.
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "delay cells off paths under $::hold_setup_margin ps of setup: [llength $removed] taken out, $restored made buffers again"
}

# Ends still under the hold margin, such as an e3 slot register whose delay cell was taken off
# the shared data after the 32-to-1 gather, where the short input from the nearest body macro
# meets the long ones. Each gets delay cells on the earliest input pin of its worst hold path
# through which setup keeps the margin with the cell in place. That is the short input's own
# branch ahead of the gather, never a select net or the data after the gather, whose setup
# slack is that of the long paths.
proc repair_hold_on_branches {margin {ends_on all}} {
  set block [ord::get_db_block]
  set added 0
  set left 0
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set ends [lmap path $ends {get_full_name [get_property $path endpoint]}]
  if {$ends_on eq "macros"} {
    set ends [lmap end $ends {
      set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
      expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? $end : [continue]}
    }]
  }
  foreach end $ends {
    for {set tries 0} {$tries < $::branch_hold_cells_per_end} {incr tries} {
      set path [find_timing_paths -path_delay min -to [get_pins $end] -endpoint_path_count 1]
      if {$path eq "" || [get_property $path slack] >= $margin} break
      set placed 0
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] < $::hold_setup_margin} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        incr added
        set name "branch_hold_[incr ::branch_hold_count]"
        set cell [insert_buffer -buffer_cell $::branch_hold_cell -load_pins [list $pin] \
          -location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] \
          -buffer_name $name -net_name ${name}_net]
        if {[get_property [get_pins "[get_full_name $cell]/Y"] slack_max] >= $::hold_setup_margin} {
          set placed 1
          break
        }
        remove_buffers [list $cell]
        incr added -1
      }
      if {!$placed} break
    }
    set path [find_timing_paths -path_delay min -to [get_pins $end] -endpoint_path_count 1]
    if {$path ne "" && [get_property $path slack] < $margin} { incr left }
  }
  puts "hold on branches: [llength $ends] ends under $margin ps, $added delay cells, $left ends left under it"
}

# Deep logic in short wires
# An end whose worst setup path is mostly logic over a short distance (the tracker's restore
# arithmetic, issue into the predictor's read enable, the loop directory's use order) gains
# little from buffers or moves, and loses little more on the routes. Such paths under the
# margin have their cells moved to SLVT in place, worst end first, while the SLVT share of
# the cells stays under the cap, which leaves the later repairs room under the 32% limit.
set deep_logic_cells 12
set deep_logic_wire 100
set deep_logic_margin 40
set slvt_share_cap 20

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

proc speed_up_deep_logic {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set deep {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $::deep_logic_margin -sort_by_slack] {
    set logic 0
    set wire 0
    set last ""
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set sta_inst [$pin instance]
      if {$sta_inst eq "NULL" || [get_full_name $sta_inst] eq ""} continue
      set inst [$block findInst [get_full_name $sta_inst]]
      set box [$inst getBBox]
      set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$last ne ""} {
        incr wire [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      }
      set last $here
      set master [$inst getMaster]
      if {[get_property $pin direction] ne "output" || [$master isSequential]} continue
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} { incr logic }
      if {![string match HB* [$master getName]]} { lappend cells $inst }
    }
    if {$logic >= $::deep_logic_cells && $wire <= $::deep_logic_wire * $dbu} { lappend deep $cells }
  }

  lassign [slvt_share] slvt cells
  set swapped 0
  foreach path_cells $deep {
    foreach inst $path_cells {
      if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]} continue
      set twin [$db findMaster ${stem}_ASAP7_75t_SL]
      if {$twin eq "NULL" || 100.0 * ($slvt + 1) / $cells > $::slvt_share_cap} continue
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
  }
  puts [format "deep logic: %d ends, %d cells to SLVT, SLVT share %.1f%%" [llength $deep] $swapped [expr {100.0 * $slvt / $cells}]]
}

# Cells that hold repair added since the names in before were taken are renamed
# hold_STAGE_N. The router names its own hold buffers holdN, which setup repair can
# also add when it wins back hold, so those are counted too.
proc name_hold_cells {before stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]} continue
    $inst rename "${::hold_prefix}${stage}_[incr count]"
  }
  puts "hold cells added in $stage: $count"
}

# Cell counts: hold cells against the standard-cell area, and the SLVT share of cells
proc report_cell_mix {} {
  set cells 0
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set area [expr {$area + $size}]
    if {[string match ${::hold_prefix}* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  puts [format "cells %d, area %.1f um2; hold cells %d, %.1f um2 (%.2f%%); SLVT %d (%.1f%%)" \
    $cells $area $hold_count $hold_area [expr {100 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]
}

# Clock arrival at the register and SRAM clock pins, midway between early and late,
# by corner. The ICG clock pins are left out, which the stock skew reports count.
proc report_clock_spread {} {
  set sinks [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    set flops {}
    set macros {}
    dict for {pin time} [dict get $sinks $corner] {
      if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend flops $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "clk at %s: flops %.1f to %.1f ps, mean %.1f ps, SRAMs %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}

# Both modes hold the scan enable by case analysis, which hides the slew on its tree.
# Limits are therefore checked with the case lifted, in the mode of the SDC in force.
proc with_enable_free {script} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set status [catch {uplevel 1 $script} result]
  set_case_analysis $::scan_enable [get_ports $::scan_enable_port]
  return -code $status $result
}

proc slew_violations {} {
  with_enable_free {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  }
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Timing of a stage: setup at SS, hold at FF, with the clock tree
proc report_stage_timing {stem} {
  set limits [slew_violations]
  with_output_to_variable text {
    puts [format "setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast); hold at slow %.1f ps; limits missed %d" \
      [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
      [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] [worst_slack -min -scene slow] $limits]
    report_cell_mix
    report_design_area
    report_clock_spread
    report_clock_latency
    report_clock_skew -scenes slow
    report_clock_skew -hold -scenes fast
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    with_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  }
  set out [open $stem.rpt w]
  puts $out $text
  close $out
  puts [lindex [split $text "\n"] 0]
  puts [lindex [split $text "\n"] 1]
}

# Routing
# The body array's channels are the tightest place: lower layers keep a reserve there
# for pin access, so that detailed routing can fill what global routing plans.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_setup_margin 5
# Setup on global routes reads pessimistic on long wires behind slew buffers, such as the
# crossbar's select fanout: lane 15's e3_slot read -51.2 ps on global routes and +37.4 ps
# after detailed routing, and in the next layout the same class read -62.6 ps with the
# next end at -30.7 ps. So a route within 75 ps goes on, and the ECO rounds take the rest.
set route_slack_limit 75
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
# Hold repair on the routes mends only the ends under its margin: padding every end as
# well took some 2,800 ends that already met, and the hold cells came to 6.6% of cell
# area. At 10 ps they came to 6.4% all the same, since hold on global routes is no
# guide to hold on the detailed ones, so the ECO rounds mend what remains.
set route_hold_margin 4
set route_time_limit 3600

# The router can settle with a few markers left (three shorts on M6 in one run). The
# signal nets that a marker names lose their wires and are routed again, up to three
# times; the count left is returned. Supply nets are never torn up.
proc read_report {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return $text
}

proc mend_route {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set text [read_report $report]
    set markers [regexp -all {violation type} $text]
    set nets [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets $name $net }
    }
    puts "router markers: $markers, naming [dict size $nets] signal nets"
    if {$markers == 0 || [dict size $nets] == 0} { return $markers }
    dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
    detailed_route -output_drc $report -droute_time_limit $::route_time_limit
  }
  return [regexp -all {violation type} [read_report $report]]
}

# ECO rounds on the extracted routes. On the layout of signoff-1, sign-off's extraction read
# hold up to 6.2 ps worse than the router's (2,834 ends under 25 ps compared, scan paths
# the worst), so a round runs while an end is under 12 ps by the router's figure, and
# mends such ends to 15 ps. At 833 ps, 13 ps left the input port registers at 9.3 ps in
# sign-off against 12.9 ps by the router, under the 10 ps kept for the top, where the
# block's internal hold reads a few ps worse than alone (signoff-7 had 4.6 ps with a floor
# of 7); 15 ps left them at 12.1 ps.
set eco_hold_floor 12
set eco_hold_margin 15
# SRAM input pins: on the first layout at 833 ps the router's extraction read the worst ones
# (write data of body and predictor macros) 3 to 4 ps better than sign-off's, whose hold
# then stood at 9.8 ps. Hold repair takes them to 17 ps, on their own branches.
set eco_macro_hold_margin 17
set eco_rounds 3

# Hold cells on ends that miss setup, where hold would keep this much over the ECO margin
# without them. A delay cell that the legalizer or the router leaves on a long wire can cost
# setup far more than it was meant to add: one HB1 placed 44 um from its flop took 196 ps at
# SS on an input port path whose hold then read 134 ps, and neither kind of setup repair
# would take it out.
set eco_hold_spare 20

proc remove_costly_hold_cells {} {
  set removed 0
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match ${::hold_prefix}* [$inst getName]]} continue
    set output [get_pins "[$inst getName]/Y"]
    set slack [get_property $output slack_max]
    if {$slack < 0} { lappend cells [list $slack $inst] }
  }
  foreach entry [lsort -real -index 0 $cells] {
    set inst [lindex $entry 1]
    set input [get_pins "[$inst getName]/A"]
    set output [get_pins "[$inst getName]/Y"]
    if {[get_property $output slack_max] >= 0} continue
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay < $::eco_hold_margin + $::eco_hold_spare} continue
    remove_buffers [list [get_cells [$inst getName]]]
    incr removed
  }
  puts "hold cells taken out of paths that miss setup: $removed"
  return $removed
}
