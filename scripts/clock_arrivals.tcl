# Clock arrivals, clock gates, branches and macro timing, one corner a session

package require csv

source flow/settings.tcl
# The flow's settings take eight threads, and the two corners' sessions run side by side.
set_thread_count $::env(CLOCK_THREADS)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)

# Libraries of the corner
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] }
  default { error "unknown corner $corner" }
}
foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
# The SRAMs have a typical view only, so both corners read the same one.
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  read_spef $spef
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "yes"} {
  set_layer_values
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
} else {
  error "no SPEF for the $corner corner, and estimated parasitics were not asked for"
}
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_row {handle fields} {
  puts $handle [csv::join $fields]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc centre {instance} {
  set box [[sta::sta_to_db_inst $instance] getBBox]
  return [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
}

proc late_arrival {pin {transition rise}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL"} {
    return ""
  }
  return [ps [$path arrival]]
}

# Pins of the clock branch from the port to a sink, port first
proc branch_pins {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [lreverse [$path pins]]
}

# Register clock pins
set handle [open $out_dir/arrivals_$corner.csv w]
write_row $handle {corner pin instance master kind clock late_ps early_ps gate levels x_um y_um}
set unclocked 0
set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set kind [expr {$master in $macro_masters ? "macro" : "flop"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set gate ""
  set levels 0
  if {$late eq "NULL" || $early eq "NULL" || [llength $clocks] == 0} {
    incr unclocked
    set late_ps ""
    set early_ps ""
  } else {
    set late_ps [ps [$late arrival]]
    set early_ps [ps [$early arrival]]
    # The nearest clock gate above the pin is the one that its register group hangs on.
    foreach step [$late pins] {
      set cell [[$step instance] liberty_cell]
      if {![$step is_driver] || $cell eq "NULL"} continue
      incr levels
      if {$gate eq "" && [string match ICG* [$cell name]]} {
        set gate [get_full_name [$step instance]]
      }
    }
  }
  dict set sinks $name [list $pin $kind [join $clocks +] $late_ps]
  write_row $handle [list $corner [get_full_name $pin] $name $master $kind [join $clocks +] $late_ps $early_ps \
    $gate $levels {*}[centre $instance]]
}
close $handle

# Clock gates, the kit's ICG cells wherever the netlist has them
set handle [open $out_dir/gates_$corner.csv w]
write_row $handle {corner gate master clock clk_late_ps gclk_late_ps x_um y_um}
set gate_count 0
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  set clock_pin [$gate find_pin CLK]
  set gated_pin [$gate find_pin GCLK]
  if {$clock_pin eq "NULL" || $gated_pin eq "NULL"} {
    error "[get_full_name $gate] has no CLK or GCLK pin"
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  write_row $handle [list $corner [get_full_name $gate] [get_property $gate ref_name] [join $clocks +] \
    [late_arrival $clock_pin] [late_arrival $gated_pin] {*}[centre $gate]]
  incr gate_count
}
close $handle

# Branches to the latest flop and the latest macro pin of each clock
set latest {}
dict for {name sink} $sinks {
  lassign $sink pin kind clocks late_ps
  if {$late_ps eq ""} continue
  set key [list $clocks $kind]
  if {![dict exists $latest $key] || $late_ps > [lindex [dict get $latest $key] 1]} {
    dict set latest $key [list $pin $late_ps]
  }
}
set handle [open $out_dir/branches_$corner.csv w]
write_row $handle {corner clock kind sink step instance master input_ps output_ps}
dict for {key entry} $latest {
  lassign $key clocks kind
  set pin [lindex $entry 0]
  set transition rise
  set input_ps ""
  set step 0
  foreach branch_pin [branch_pins $pin] {
    set instance [$branch_pin instance]
    set cell [$instance liberty_cell]
    if {[$branch_pin is_top_level_port]} {
      write_row $handle [list $corner $clocks $kind [get_full_name $pin] $step [get_full_name $branch_pin] port "" \
        [late_arrival $branch_pin]]
      incr step
      continue
    }
    if {![$branch_pin is_driver]} {
      set input_ps [late_arrival $branch_pin $transition]
      if {$branch_pin eq $pin || [get_full_name $branch_pin] eq [get_full_name $pin]} {
        write_row $handle [list $corner $clocks $kind [get_full_name $pin] $step [get_full_name $instance] \
          [get_property $instance ref_name] $input_ps $input_ps]
      }
      continue
    }
    if {$cell ne "NULL" && [$cell is_inverter]} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    write_row $handle [list $corner $clocks $kind [get_full_name $pin] $step [get_full_name $instance] \
      [get_property $instance ref_name] $input_ps [late_arrival $branch_pin $transition]]
    incr step
  }
}
close $handle

# Macros: the flops they exchange data with, and the worst hold and setup paths between them
set flop_names {}
set flops {}
set macros {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  if {$kind eq "flop"} {
    dict set flop_names $name 1
    lappend flops [get_cells -of_objects $pin]
  } else {
    lappend macros [list $name $pin]
  }
}
set handle [open $out_dir/macro_flops_$corner.csv w]
write_row $handle {corner macro side flop}
set macro_rows {}
foreach entry $macros {
  lassign $entry name clock_pin
  set macro [get_cells -of_objects $clock_pin]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  foreach side {in out} pins [list $inputs $outputs] {
    if {$side eq "in"} {
      set found [sta::find_fanin_insts $pins 1 1 0 0 0 0]
    } else {
      set found [sta::find_fanout_insts $pins 1 1 0 0 0 0]
    }
    foreach instance $found {
      set flop [get_full_name $instance]
      if {[dict exists $flop_names $flop]} {
        write_row $handle [list $corner $name $side $flop]
      }
    }
  }

  # Worst hold slack at the data inputs, kept only where its path starts at a flop
  set hold ""
  foreach pin $inputs {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
    if {$path eq "NULL"} continue
    set slack [$path slack]
    if {abs($slack) > 1e-6} continue
    if {$hold eq "" || $slack < [lindex $hold 0]} {
      set hold [list $slack [get_full_name $pin] [[$path start_path] pin]]
    }
  }
  dict set macro_rows $name [list $macro $hold]
}
close $handle

# A filtered path search invalidates the arrivals that the unfiltered queries above share, so
# every such search runs after them.
set handle [open $out_dir/macros_$corner.csv w]
write_row $handle {corner macro setup_slack_ps setup_endpoint setup_start hold_slack_ps hold_startpoint hold_pin}
dict for {name entry} $macro_rows {
  lassign $entry macro hold
  set hold_row [list "" "" ""]
  if {$hold ne ""} {
    lassign $hold slack pin start
    set start_name [get_full_name [$start instance]]
    if {[dict exists $flop_names $start_name]} {
      set hold_row [list [ps $slack] [get_full_name $start] $pin]
    } else {
      set hold ""
    }
  }
  if {$hold eq ""} {
    set ends [find_timing_paths -from $flops -to $macro -path_delay min -group_path_count 1]
    if {[llength $ends] > 0} {
      set end [lindex $ends 0]
      set hold_row [list [ps [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  set setup_row [list "" "" ""]
  set ends [find_timing_paths -from $macro -to $flops -path_delay max -group_path_count 1]
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set setup_row [list [ps [$end slack]] [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]]
  }
  write_row $handle [list $corner $name {*}$setup_row {*}$hold_row]
}
close $handle

# Session
set handle [open $out_dir/session_$corner.csv w]
write_row $handle {key value}
foreach {key value} [list corner $corner script [info script] layout $::env(CLOCK_DEF) constraints $::env(CLOCK_SDC) \
    parasitics $parasitics spef $spef libraries [join [lmap lib $libs {file tail $lib}] " "] \
    macro_libraries [join [lmap master $macro_masters {file tail $platform/lib/NLDM/$master.lib}] " "] \
    tool "OpenROAD [ord::openroad_version]" unclocked $unclocked gates $gate_count] {
  write_row $handle [list $key $value]
}
close $handle
puts "clock arrivals at the $corner corner, parasitics $parasitics, $unclocked pins without a clock, $gate_count clock gates"
