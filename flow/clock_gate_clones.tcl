# Clock gate clones
#
# The tree builder hangs a gate's registers below the gate wherever they lie, and a register
# placed far from its gate ends on a long unbalanced leaf (u_core_regs.replay_en sat 110 um
# from its gate and arrived 36 ps after its neighbours). Each gate's registers are therefore
# cut into clusters that fit within clock_gate_clone_reach of their middle. The gate moves to
# the middle of the first cluster, and every other cluster gets a clone of the gate beside it,
# on the same clock, enable and test enable, so the logic is unchanged.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# k-means from the farthest-point seeds; returns the clusters as lists of indices into points.
proc cluster_points {points count} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set far -1
    set far_point ""
    foreach point $points {
      set near [tcl::mathfunc::min {*}[lmap centre $centres {manhattan $point $centre}]]
      if {$near > $far} {
        set far $near
        set far_point $point
      }
    }
    lappend centres $far_point
  }
  for {set round 0} {$round < 20} {incr round} {
    set clusters [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance ""
      for {set c 0} {$c < $count} {incr c} {
        set distance [manhattan $point [lindex $centres $c]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $c
          set best_distance $distance
        }
      }
      lset clusters $best [concat [lindex $clusters $best] $index]
      incr index
    }
    set clusters [lmap cluster $clusters {if {[llength $cluster] == 0} continue; set cluster}]
    set moved [lmap cluster $clusters {middle [lmap i $cluster {lindex $points $i}]}]
    if {$moved eq $centres} break
    set centres $moved
  }
  return $clusters
}

proc cluster_reach {points cluster} {
  set centre [middle [lmap i $cluster {lindex $points $i}]]
  return [tcl::mathfunc::max {*}[lmap i $cluster {manhattan [lindex $points $i] $centre}]]
}

set reach_dbu [expr {$clock_gate_clone_reach * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set cloned 0
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 0} continue
  set points [lmap iterm $sinks {inst_centre [$iterm getInst]}]
  set gate_at [inst_centre $gate]
  if {[tcl::mathfunc::max {*}[lmap point $points {manhattan $point $gate_at}]] <= $reach_dbu} continue

  # Fewest clusters that each fit within the reach
  for {set count 1} {$count <= [llength $points]} {incr count} {
    set clusters [cluster_points $points $count]
    set widest [tcl::mathfunc::max {*}[lmap cluster $clusters {cluster_reach $points $cluster}]]
    if {$widest <= $reach_dbu} break
  }

  # The gate keeps the largest cluster.
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  set number 0
  foreach cluster $clusters {
    lassign [middle [lmap i $cluster {lindex $points $i}]] x y
    set x [expr {int($x - [$master getWidth] / 2.0)}]
    set y [expr {int($y - [$master getHeight] / 2.0)}]
    if {$number == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_clone$number"
      set clone [odb::dbInst_create $block $master $name]
      dict for {pin net} $inputs {
        if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$number"]
      $net setSigType [$output getSigType]
      [$clone findITerm GCLK] connect $net
      foreach i $cluster {
        set iterm [lindex $sinks $i]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr number
  }
  incr cloned
  puts [format "%s: %d registers in %d clusters within %.1f um" [$gate getName] [llength $sinks] \
    [llength $clusters] [expr {$widest / double($dbu)}]]
}
puts "clock gates cloned: $cloned of [llength $gates], clones added: $clones"
