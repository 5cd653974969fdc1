# Read-back of the hand-off views, each by the tool that takes it

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set check $::env(VIEWS_CHECK)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set wrapper_name ${design}_wrapper
set wrapper $work/$wrapper_name.v
set failures 0

proc fail {message} {
  puts "FAIL views $::check: $message"
  incr ::failures
}

proc note {message} {
  puts "views $::check: $message"
}

proc count_by {values} {
  set counts [dict create]
  foreach value $values { dict incr counts $value }
  return [lsort -stride 2 -index 0 $counts]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Netlist, parasitics at both corners and one mode's constraints, by timing
proc check_netlist {} {
  global design views work wrapper wrapper_name
  set mode $::env(VIEWS_MODE)
  read_corner_libraries
  read_verilog $views/$design.v
  link_design $design
  set cells [llength [get_cells *]]
  set ports [get_ports *]
  set nets [llength [get_nets *]]
  if {$cells == 0 || [llength $ports] == 0} { fail "netlist holds $cells cells and [llength $ports] ports" }
  note "netlist: $cells cells, [llength $ports] ports, $nets nets"

  # A driver that the SPEF lacks counts only where its net has a load.
  foreach corner {slow fast} {
    read_spef -corner $corner $views/$design.$corner.spef
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation report"
    return
  }
  set loaded {}
  foreach {- name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "[llength $loaded] loaded drivers without parasitics (first [lindex $loaded 0]), $partial in part"
  }
  note "parasitics: every loaded driver annotated at both corners, [expr {$unannotated - [llength $loaded]}] drivers without a load left out"

  # Self-contained constraints
  set sdc $views/$design.$mode.sdc
  if {[regexp -line {^\s*(source|package)\s|at_mean_arrival|mean_clock_arrival} [read_text $sdc] found]} {
    fail "$sdc is not self-contained ($found)"
  }
  read_sdc $sdc
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {[llength $clocks] == 0} { fail "$sdc defines no clock" }
  set slacks [list [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
  foreach slack $slacks {
    if {![string is double -strict $slack] || abs($slack) > 1e20} { fail "$mode constraints time no path (slack $slack)" }
  }
  note [format "constraints of %s: clocks %s; setup at slow %.1f ps, hold at fast %.1f ps" \
    $mode [join $clocks {, }] {*}$slacks]

  # One-instance wrapper for the abstract and the model, with the netlist's ports
  if {$mode ne "func"} return
  set directions [dict create]
  set bits [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { dict lappend bits $name $bit }
    dict set directions $name [get_property $port direction]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set out [open $wrapper w]
  puts $out "module $wrapper_name ([join [dict keys $directions] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  note "wrapper: [dict size $directions] ports and buses in $wrapper"
}

# Abstract with the netlist's ports, by the router
proc check_abstract {} {
  global design views wrapper wrapper_name tech_lef cell_lefs supply_pin_layer site platform
  read_lef $tech_lef
  read_lef [lindex $cell_lefs 0]
  read_lef $views/$design.lef
  read_verilog $wrapper
  link_design $wrapper_name
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "no block $design in the abstract"
    return
  }
  set dbu [expr {double([$block getDefUnits])}]
  note [format "abstract: block %s, %.3f by %.3f um" $design [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]

  # Signal pins against the netlist's ports
  set instance [$block findInst u_block]
  set ports [llength [$block getBTerms]]
  set connected 0
  set open {}
  set shapeless {}
  set layers {}
  set supply {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set pin_layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [list [$mterm getName] [$mterm getSigType] [llength $boxes] $pin_layers]
      continue
    }
    if {[llength $boxes] == 0} { lappend shapeless [$mterm getName] }
    lappend layers {*}$pin_layers
    if {[$iterm getNet] eq "NULL"} { lappend open [$mterm getName] } else { incr connected }
  }
  set pin_names [lmap iterm [$instance getITerms] { [$iterm getMTerm] getName }]
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $pin_names} { lappend missing [$bterm getName] }
  }
  if {$connected != $ports || [llength $open] > 0 || [llength $missing] > 0} {
    fail "$connected of $ports netlist ports meet a pin; ports without a pin: [lrange $missing 0 4]; pins on no port: [lrange $open 0 4]"
  }
  if {[llength $shapeless] > 0} { fail "pins without a shape: [lrange $shapeless 0 4]" }
  note "signal pins: $connected, on layers [count_by $layers]"

  # Supply pins
  set kinds [lsort [lmap pin $supply { lindex $pin 1 }]]
  if {$kinds ne {GROUND POWER}} { fail "supply pins [lmap pin $supply { lindex $pin 0 }], not one power and one ground" }
  foreach pin $supply {
    lassign $pin name kind shapes pin_layers
    if {$shapes == 0 || $pin_layers ne [list $supply_pin_layer]} { fail "supply pin $name has $shapes shapes on [join $pin_layers {, }]" }
    note "supply pin $name ($kind): $shapes shapes on [join $pin_layers {, }]"
  }

  # Obstructions below the supply pin layer only
  set top_level [[[$db getTech] findLayer $supply_pin_layer] getRoutingLevel]
  set blocked {}
  foreach obstruction [$master getObstructions] { lappend blocked [[$obstruction getTechLayer] getName] }
  set blocked [lsort -unique $blocked]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    set name [$layer getName]
    if {$level < $top_level && $name ni $blocked} { fail "routing layer $name is not obstructed" }
    if {$level >= $top_level && $name in $blocked} { fail "$name, which holds the supply pins, is obstructed" }
  }
  note "obstructions on [join $blocked {, }]"

  # Pin access in a small top
  set margin 20
  set die [list 0 0 [expr {[$master getWidth] / $dbu + 2 * $margin}] [expr {[$master getHeight] / $dbu + 2 * $margin}]]
  set core [list 1.08 1.08 [expr {[lindex $die 2] - 1.08}] [expr {[lindex $die 3] - 1.08}]]
  initialize_floorplan -die_area $die -core_area $core -site $site
  source $platform/openRoad/make_tracks.tcl
  place_macro -macro_name u_block -location [list $margin $margin]
  if {[catch {pin_access} message]} {
    fail "the router finds no access to some pins: [string range $message 0 300]"
  } else {
    note "pin access: every pin of the placed block reached by the router"
  }
}

# Liberty models at both corners, linked into the wrapper and timed
proc check_model {} {
  global design views wrapper wrapper_name
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $views/$design.$corner.lib
  }
  read_verilog $wrapper
  link_design $wrapper_name
  set ports [llength [get_ports *]]
  set roles [dict create]
  foreach corner {slow fast} {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      fail "no cell $design in library ${design}_$corner"
      continue
    }
    set pins [llength [get_lib_pins ${design}_$corner/$design/*]]
    if {$pins != $ports} { fail "$corner model has $pins pins, the netlist $ports ports" }
    set arcs [lmap arc_set [get_timing_edges -of_objects $cell] { $arc_set role }]
    dict set roles $corner [count_by $arcs]
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists [dict get $roles $corner] $role]} { fail "$corner model has no $role arc" }
    }
    note "$corner model: $pins pins, [llength $arcs] arcs ([dict get $roles $corner])"
  }
  if {[dict size $roles] == 2 && [dict get $roles slow] ne [dict get $roles fast]} {
    fail "the two models hold different arcs"
  }
  set instance_pins [get_pins u_block/*]
  set open {}
  foreach pin $instance_pins {
    if {[get_nets -quiet -of_objects $pin] eq ""} { lappend open [get_full_name $pin] }
  }
  if {[llength $instance_pins] != $ports || [llength $open] > 0} {
    fail "[llength $instance_pins] instance pins for $ports ports, [llength $open] on no net"
  }

  # Hand-off clocks, other ports at the clock edge
  foreach line [split [read_text $views/$design.func.sdc] "\n"] {
    if {[string match "create_clock *" $line]} { eval $line }
  }
  set_propagated_clock [all_clocks]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  set reference [lindex [all_clocks] 0]
  set_input_delay 0 -clock $reference $data_inputs
  set_output_delay 0 -clock $reference [all_outputs]
  foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    if {![string is double -strict $setup] || abs($setup) > 1e20 || ![string is double -strict $hold] || abs($hold) > 1e20} {
      fail "$corner model times no path"
    }
  }

  # Clock-to-output must be shorter at the fast corner on every registered output. A fast
  # model written with the slow corner loaded as well fails here.
  set outputs {}
  foreach arc_set [get_timing_edges -of_objects [get_lib_cells ${design}_slow/$design]] {
    if {[$arc_set role] eq "Reg Clk to Q" && [regexp { -> (\S+)$} [get_full_name $arc_set] -> pin]} { lappend outputs $pin }
  }
  set outputs [lsort -unique $outputs]
  set slower {}
  set delays [dict create slow {} fast {}]
  foreach output $outputs {
    set times [dict create]
    foreach corner {slow fast} {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_ports $output] }
      if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { dict set times $corner $late }
    }
    if {[dict size $times] < 2} {
      fail "no clock arrival at $output"
      continue
    }
    dict for {corner late} $times { dict lappend delays $corner $late }
    if {[dict get $times fast] >= [dict get $times slow]} { lappend slower $output }
  }
  if {[llength $outputs] == 0} { fail "no registered output" }
  if {[llength $slower] > 0} {
    fail "[llength $slower] of [llength $outputs] outputs are no faster at the fast corner (first [lindex $slower 0])"
  }
  set ranges [lmap corner {slow fast} {
    set values [lsort -real [dict get $delays $corner]]
    if {[llength $values] == 0} continue
    format "%s %.1f to %.1f ps" $corner [lindex $values 0] [lindex $values end]
  }]
  note "clock to output on [llength $outputs] outputs: [join $ranges {, }]"
}

check_$check
if {$failures > 0} {
  error "views $check: $failures failures"
}
puts "views $check: read back"
