# Scan chains stitched by location
#
# Flops are grouped by the clock port that reaches them, through clock gates and
# buffers. Each group is split into strips of equal count, and every strip is chained
# out and back along its length, so that neighbours in a chain are neighbours on die.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {inst x y} into count pieces of equal size along one coordinate.
proc split_even {items count index} {
  set items [lsort -integer -index $index $items]
  set pieces {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lappend pieces [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $pieces
}

# Scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chain_clocks $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend by_clock $port [list $inst {*}[centre $inst]]
}

# Regions: strips from south to north across the whole width. Each chain runs east along
# the lower half of its strip and back west along the upper half, so that both of its ends
# lie at the west edge beside the scan ports. Ends in the east left chain outputs with
# 160 um of wire to their ports, and setup and hold repair fought over those wires.
set chains {}
foreach {port count} $scan_chain_clocks {
  if {![dict exists $by_clock $port]} {
    error "no scan flops on $port"
  }
  foreach region [split_even [dict get $by_clock $port] $count 2] {
    lassign [split_even $region 2 2] outward back
    set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $back]]
    lappend chains [lmap item $order {lindex $item 0}]
  }
}
if {[llength $chains] != $scan_chains} {
  error "made [llength $chains] chains, expected $scan_chains"
}

# A chain never ends on a synchronizer's first stage: the last other flop goes to the end.
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[regexp -- $sync_first_stage_pattern [[lindex $chain $last] getName]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![regexp -- $sync_first_stage_pattern [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
      error "a chain holds only synchronizer first stages"
    }
    set moved [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $moved]]
  }
  set chain
}]

# Removes a tie cell, buffer or inverter that loads nothing, and then what fed only it.
proc remove_dead_tie {inst} {
  if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_dead_tie $driver
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set in_port [$block findBTerm "$scan_in_port\[$k\]"]
  set out_port [$block findBTerm "$scan_out_port\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan port $k is missing"
  }
  set previous [$in_port getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The RTL ties each scan output low until now.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      remove_dead_tie $tie
    }
  }
  set tail [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[centre $tail]
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %2d: %5d flops, %s" $k [llength $chain] [$tail getName]]
}

# The temporary tie of the scan inputs is left with no loads.
set tie_net [$block findNet scan_si_tie_net]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan inputs still on the temporary tie: [expr {[llength [$tie_net getITerms]] - 1}]"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net
