# Scan flop swap: each DFFHQN becomes the SDFH of the same drive and Vt.
# SDFH has only QN, like DFFHQN, so polarity is kept.

set block [ord::get_db_block]
set db [ord::get_db]
set swap_map [dict create {*}$scan_swap]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Scan inputs stay on one tie cell until the chains are stitched after placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie_net]
[$tie findITerm L] connect $tie_net

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> base vt]} {
    continue
  }
  if {[dict exists $swap_map $base]} {
    set scan_master [$db findMaster [dict get $swap_map $base]_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $name"
    }
    # The scan flop has two more pins, so the instance is made anew under its own name.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $tie_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $base]} {
    lappend other_flops "[$inst getName] ($name)"
  }
}
puts "scan swap: $swapped flops"
if {[llength $other_flops] > 0} {
  puts "scan swap: [llength $other_flops] sequential cells left as they are, such as [lrange $other_flops 0 4]"
}
