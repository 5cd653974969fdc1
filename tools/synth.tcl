# Synthesis of tekoa_lb with gatesyn at the slow corner

set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $env(SYNTH_THREADS)

# Cell libraries at the slow corner, LVT first
foreach vt {L R SL} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_2*.lib*]
  }
}

# SRAM views last, used in place
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeram7_256x34.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_32x46.lef $lef_dir/fakeram7_256x34.lef

# Cells kept out of the netlist
# Every flop must have a scan twin for the swap after floorplan (DFFHQN to SDFH), so the Q-output,
# set-reset and latch cells are barred. Scan flops and clock gates come only from that swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Registers
# Constant and equal registers stay until the outline is frozen, and each stores its own value, never
# its complement, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set options [list -top $top]
foreach dir $env(SYNTH_INCLUDES) { lappend options -include $dir }
foreach parameter $env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl {*}$options {*}$env(SYNTH_FILES)
link_design $top

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# A file that the constraints source but cannot be read is only a warning here, and synthesis
# would then go on without clocks.
foreach clock {clk apb_pclk} {
  if {![llength [get_clocks -quiet $clock]]} { error "synthesis: $env(SYNTH_SDC) defines no clock $clock" }
}

# The RTL's clock gates stay as written, even where an enable turns out constant.
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {[llength $gates]} { set_dont_touch $gates }

# The specification allows SLVT in at most 32% of cells and timing repair in layout adds more,
# so the leakier twin of each cell is priced well above the default.
set_layout_estimate -figures {leak_price 0.3}

synthesize -effort medium -stages $out/stages
report_results
write_netlist $out/$top.v

# Cell counts
report_cell_usage > $out/cell_usage.rpt
set cells [get_cells *]
set macros [get_cells -filter "is_macro == true" *]
set flops [get_cells -filter "is_macro == false" [all_registers -cells -edge_triggered]]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set area 0.0
set macro_area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
foreach cell $macros { set macro_area [expr {$macro_area + [get_property $cell area]}] }
set standard [expr {[llength $cells] - [llength $macros]}]
set report [open $out/cell_count.rpt w]
puts $report [format "%-24s %s" parameters [expr {$env(SYNTH_PARAMETERS) eq "" ? "default" : $env(SYNTH_PARAMETERS)}]]
puts $report [format "%-24s %d" cells $standard]
puts $report [format "%-24s %d" flops [llength $flops]]
puts $report [format "%-24s %d" clock_gates [llength [get_cells -filter "ref_name =~ ICG*" *]]]
puts $report [format "%-24s %d (%.1f%%)" slvt_cells [llength $slvt] [expr {100.0 * [llength $slvt] / max($standard, 1)}]]
puts $report [format "%-24s %d" macros [llength $macros]]
puts $report [format "%-24s %.1f" cell_area_um2 [expr {$area - $macro_area}]]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
close $report
