# Spare cell groups on a grid over the core

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# Cells of one group
set group_cells {}
foreach {kind entry} $spare_mix {
  lassign $entry master_name count
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $kind $index $master_name]
  }
}
lappend group_cells [list [lindex $spare_tie 0] 0 [lindex $spare_tie 1]]
set group_cells [lmap cell $group_cells {
  set master [$db findMaster [lindex $cell 2]]
  if {$master eq "NULL"} {
    error "spare cells: no master [lindex $cell 2]"
  }
  list {*}[lrange $cell 0 1] $master [$master getWidth]
}]

# Three rows around the grid point, each cell into the shortest row, widest first
set row_widths {0 0 0}
set group_layout {}
foreach cell [lsort -integer -decreasing -index 3 $group_cells] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend group_layout [list {*}$cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {[llength $row_widths] * $row_height}]

# Obstacles: macros with their halos and the channel blockages, each grown by half a group so
# that a point outside all of them leaves the whole group clear.
set half_x [expr {$group_width / 2}]
set half_y [expr {$group_height / 2}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_obstacles [list [expr {[$box xMin] - $halo_x - $half_x}] [expr {[$box yMin] - $halo_y - $half_y}] \
    [expr {[$box xMax] + $halo_x + $half_x}] [expr {[$box yMax] + $halo_y + $half_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [expr {[$box xMin] - $half_x}] [expr {[$box yMin] - $half_y}] \
    [expr {[$box xMax] + $half_x}] [expr {[$box yMax] + $half_y}]]
}
set spare_room [list [expr {[$core xMin] + $half_x}] [expr {[$core yMin] + $half_y}] \
  [expr {[$core xMax] - $half_x}] [expr {[$core yMax] - $half_y}]]

proc spare_blocked {x y} {
  lassign $::spare_room x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 1
  }
  foreach obstacle $::spare_obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The free point nearest a blocked one lies on an edge of some obstacle, where the point
# projects onto it.
proc spare_free_point {x y} {
  set best ""
  foreach obstacle $::spare_obstacles {
    lassign $obstacle x0 y0 x1 y1
    set along_x [expr {min(max($x, $x0), $x1)}]
    set along_y [expr {min(max($y, $y0), $y1)}]
    foreach point [list [list $x0 $along_y] [list $x1 $along_y] [list $along_x $y0] [list $along_x $y1]] {
      lassign $point u v
      if {[spare_blocked $u $v]} continue
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $u $v]
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no free place near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
  }
  return [lrange $best 1 2]
}

proc spare_nearest {x y points} {
  set nearest ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Grid points at the middle of each grid cell
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round($core_height / ($spare_pitch * $dbu)))}]
set standing {}
set displaced {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
    if {[spare_blocked $x $y]} {
      lappend displaced [list $x $y $column $row]
    } else {
      lappend standing [list $x $y $column $row 0]
    }
  }
}

# Displaced points, south to north
set dropped {}
foreach point $displaced {
  lassign $point x y column row
  lassign [spare_free_point $x $y] x y
  if {[spare_nearest $x $y $standing] < $spare_merge_distance * $dbu} {
    lappend dropped ${column}_$row
  } else {
    lappend standing [list $x $y $column $row 1]
  }
}

# Cells by their pins
proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

proc spare_is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

proc spare_is_gate {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] eq "NULL"}
}

# Tracing through the netlist. A net's source is followed back through buffers and inverters
# (any cell with one signal input), and through clock gates when a clock is traced.
proc spare_source {net {through_gates 0}} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs [spare_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {$through_gates && [spare_is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Pins that a net reaches through buffers and inverters; scan inputs are left out.
proc spare_reached {net} {
  set pins {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend pins [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set inst [$iterm getInst]
      if {[llength [spare_inputs $inst]] == 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } else {
        lappend pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc spare_clock {inst} {
  lassign [spare_source [[$inst findITerm CLK] getNet] 1] kind name
  expr {$kind eq "port" ? $name : ""}
}

# The APB register file's own flops: those of spare_apb_cells on apb_pclk that are not a
# synchronizer stage. A first stage samples, through buffers and inverters only, a flop on the
# other clock or a port that also reaches a flop on the other clock (the reset ports), and its
# output goes only to the D of one flop on its own clock, the second stage.
proc spare_first_stage {inst clock} {
  lassign [spare_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    set foreign 0
    foreach pin [spare_reached [[$::block findBTerm $source] getNet]] {
      lassign $pin load pin_name
      if {$load ne "port" && $pin_name eq "D" && [spare_is_flop $load] && [spare_clock $load] ne $clock} {
        set foreign 1
      }
    }
  } elseif {$kind eq "cell"} {
    set foreign [expr {[spare_is_flop $source] && [spare_clock $source] ne $clock}]
  } else {
    return 0
  }
  if {!$foreign} {
    return 0
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend loads {*}[spare_reached [$iterm getNet]] }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  lassign [lindex $loads 0] load pin_name
  expr {$load ne "port" && $pin_name eq "D" && [spare_is_flop $load] && [spare_clock $load] eq $clock}
}

# Distance to the APB register file: from a group's point to the centre of the nearest of its
# own flops as global placement left them. Synchronizer stages are left out: a first stage can be
# placed by the port that it samples (rst_n, on the north edge), far from the rest of the file.
set apb_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match $spare_apb_cells [$inst getName]] || ![spare_is_flop $inst]} continue
  if {[spare_clock $inst] ne "apb_pclk"} continue
  if {[spare_first_stage $inst apb_pclk]} {
    lappend first_stages $inst
  } else {
    lappend apb_flops $inst
  }
}
set synchronizer_stages [lmap inst $first_stages {$inst getName}]
foreach inst $apb_flops {
  lassign [spare_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "cell" && $source in $first_stages} {
    lappend synchronizer_stages [$inst getName]
  }
}
set apb_cells {}
foreach inst $apb_flops {
  if {[$inst getName] in $synchronizer_stages} continue
  set box [$inst getBBox]
  lappend apb_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $apb_cells] == 0} {
  error "spare cells: no flop of $spare_apb_cells on apb_pclk outside a synchronizer"
}
puts [format "spare cells: %d flops of %s on apb_pclk, %d of them synchronizer stages, not counted (%s)" \
  [expr {[llength $apb_cells] + [llength $synchronizer_stages]}] $spare_apb_cells \
  [llength $synchronizer_stages] [string map {\\ {}} [join [lsort $synchronizer_stages] {, }]]]

# Groups. The tie holds every gate input and flop D of its group, and gate outputs stay open.
# The flops take their clock at the port, as the other sinks do, and the stitch chains them.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set kinds [dict create]
foreach cell $group_cells { dict set kinds [lindex $cell 0] 0 }
set flops_by_clock [dict create clk 0 apb_pclk 0]
set area 0
set untouched_cells {}
set untouched_nets {}
foreach point [lsort -integer -index 3 [lsort -integer -index 2 $standing]] {
  lassign $point x y column row moved
  set prefix spare_${column}_$row
  set apb [expr {[spare_nearest $x $y $apb_cells] <= $spare_apb_distance * $dbu}]
  set clock [expr {$apb ? "apb_pclk" : "clk"}]
  set clock_net [[$block findBTerm $clock] getNet]

  set low [odb::dbNet_create $block ${prefix}_low]
  set left [expr {$x - $group_width / 2}]
  set bottom [expr {$y - $group_height / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
  foreach cell $group_layout {
    lassign $cell kind index master width cell_row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
    $inst setLocation [expr {$left + $offset}] [expr {$bottom + $cell_row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$kind eq [lindex $spare_tie 0]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $low }
      }
      lappend untouched_cells [$inst getName]
    } elseif {[$master isSequential]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      dict incr flops_by_clock $clock
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend untouched_cells [$inst getName]
    }
    dict incr kinds $kind
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  lappend untouched_nets [$low getName]
  puts [format "spare group %s at (%.1f, %.1f)%s, flops on %s" $prefix [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$moved ? ", moved off a macro or channel" : ""}] $clock]
}

# Repair and buffer removal must leave the gates, ties and tie nets alone. The flops are left
# free, so that the tree builder takes them as sinks.
set_dont_touch [get_cells $untouched_cells]
set_dont_touch [get_nets $untouched_nets]

puts [format "spare cells: %d groups on a %d by %d grid (%.2f by %.2f um), %d moved, %d dropped (%s)" \
  [llength $standing] $columns $rows [expr {$core_width / double($columns * $dbu)}] \
  [expr {$core_height / double($rows * $dbu)}] [llength [lsearch -all -index 4 $standing 1]] \
  [llength $dropped] [join $dropped {, }]]
puts [format "spare cells: %d cells, %.2f um2; %s" [tcl::mathop::+ {*}[dict values $kinds]] \
  [expr {$area / double($dbu * $dbu)}] [join [lmap {kind count} $kinds {list $kind $count}] {, }]]
puts "spare flops by clock pin: [join [lmap {clock count} $flops_by_clock {list $clock $count}] {, }]"
