# Nets and hold ends of the routed database, for the ECO stages

# Hold at FF of every end under 20 ps, in both modes, as pin -> slack
proc narrow_hold_ends {} {
  set ends [dict create]
  foreach sdc [list $::shift_sdc $::env(SDC)] {
    read_sdc $sdc
    with_output_to_variable text {
      report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 20 -format end -no_line_splits
    }
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin cell - - slack]} continue
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
  }
  return $ends
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "ECO: no port $name" }
  return [$bterm getNet]
}

# The flow keeps the scan enable tree, the clock nets and the port buffers as they are
# (dont_touch); the ECO joins pins to them all the same.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The layout's net for a source of the new netlist. A port is read behind the buffers and
# delay cells that already stand on it, so that new loads keep its hold repair.
proc source_net {origin} {
  lassign $origin kind name pin
  switch $kind {
    new { return [eco_net $name] }
    port {
      set net [port_net $name]
      while 1 {
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [output_of $inst Y]
      }
      return $net
    }
    register - newreg - pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "ECO: no cell $name in the layout" }
      return [output_of $inst [expr {$kind eq "pin" ? $pin : "QN"}]]
    }
  }
  error "ECO: unknown source $origin"
}
