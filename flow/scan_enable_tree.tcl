# Scan enable tree
#
# Both modes hold scan_en by case analysis, so no repair ever sees a slew on it, and
# setup repair took apart the tree that placement repair had made. The tree is
# therefore built here by place, once the clock tree has moved the clock gates: the pins
# are cut into compact groups by halving the longer side, each group gets a buffer next
# to its middle, and the buffers are grouped the same way, a few to a net, up to the
# port. The tree is kept with set_dont_touch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {name x y} items into groups of at most size, halving along the wider spread.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  # Cuts at a multiple of the group size, so that groups come out full.
  set groups_needed [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {($groups_needed / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
            [split_groups [lrange $sorted $cut end] $size]]
}

# The member nearest the middle of a group gives the buffer a place among cells.
proc group_site {group} {
  set count [llength $group]
  set mid_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
  set mid_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]
  set best ""
  foreach item $group {
    set distance [expr {abs([lindex $item 1] - $mid_x) + abs([lindex $item 2] - $mid_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $item 1] [lindex $item 2]]
    }
  }
  return [lrange $best 1 2]
}

# Timing-driven placement buffers the enable as it likes, so its buffers and inverters
# are taken out first and every pin is joined to the port again.
proc enable_cone {net inverted buffers_var pins_var} {
  upvar $buffers_var buffers $pins_var pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_cone [$output getNet] [expr {$inverted ^ [string match INV* $master]}] buffers pins
        }
      }
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] gets $::scan_enable_port inverted"
    } else {
      lappend pins $iterm
    }
  }
}

set old_buffers {}
set pins {}
enable_cone $enable_net 0 old_buffers pins
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      foreach load [$net getITerms] { $load disconnect }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $pins {
  if {[$iterm getNet] eq "NULL"} { $iterm connect $enable_net }
}
puts "scan enable: [llength $old_buffers] buffers of placement taken out"

# Sinks
set items {}
foreach iterm $pins {
  lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[iterm_location $iterm]]
}
set sinks [llength $items]
if {$sinks == 0} {
  error "$scan_enable_port drives no pins"
}

# Levels, from the sinks up
set tree_insts {}
set level 0
while {$level == 0 || [llength $items] > 1} {
  set cell [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
  set fanout [expr {$level == 0 ? $scan_enable_fanout : $scan_enable_trunk_fanout}]
  set next {}
  set index 0
  foreach group [split_groups $items $fanout] {
    lassign [group_site $group] x y
    set pins [get_pins [lmap item $group {lindex $item 0}]]
    set name scan_enable_${level}_$index
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend tree_insts $inst
    lappend next [list "[$inst getName]/A" $x $y]
    incr index
  }
  puts "scan enable level $level: [llength $next] $cell"
  set items $next
  incr level
}

foreach inst $tree_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
}
puts "scan enable tree: $sinks pins, [llength $tree_insts] buffers in $level levels"
