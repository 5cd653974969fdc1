# Address registers above and below each body column
#
# The registers that drive a body macro's address and enables are found by connection,
# through the inverter that a QN-only flop needs, and held with that inverter just
# outside the column end nearer to their macro while the rest is placed. Detailed
# placement later puts them on legal sites.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register behind a macro input, and the buffers or inverters between them
proc register_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq "" || [$inst isFixed]} {
      return {}
    }
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      return $chain
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set body_insts [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $body_master} continue
  set inst
}]
set array_y0 [tcl::mathfunc::min {*}[lmap inst $body_insts {[$inst getBBox] yMin}]]
set array_y1 [tcl::mathfunc::max {*}[lmap inst $body_insts {[$inst getBBox] yMax}]]
set array_mid [expr {($array_y0 + $array_y1) / 2}]
set offset [expr {round(($macro_halo_y + 0.6) * $dbu)}]

set address_registers {}
set held {}
foreach macro $body_insts {
  set box [$macro getBBox]
  # The pin edge of a mirrored macro is its east edge.
  set pin_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] - $dbu : [$box xMin] + $dbu}]
  if {([$box yMin] + [$box yMax]) / 2 > $array_mid} {
    set y [expr {$array_y1 + $offset}]
  } else {
    set y [expr {$array_y0 - $offset - round(0.27 * $dbu)}]
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr_in|we_in|ce_in)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set chain [register_chain [$iterm getNet]]
    foreach inst $chain {
      $inst setLocation $pin_x $y
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    if {[llength $chain]} {
      lappend address_registers [lindex $chain end]
    }
  }
}
puts "address registers: [llength $address_registers] held at the column ends, with [expr {[llength $held] - [llength $address_registers]}] inverters"
