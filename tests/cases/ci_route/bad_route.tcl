# Two faulty copies of the routed design for the route check: one with a cell moved onto
# its neighbour (router DRC), one with the wires of a net taken away (unrouted).
source flow/settings.tcl
read_libraries
read_db $::env(BAD_ROUTE_DB)
set block [ord::get_db_block]
set out $::env(BAD_ROUTE_DIR)
file mkdir $out

# The first routed signal net with three or more pins loses its wires.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 3} continue
  set stripped [$net getName]
  odb::dbWire_destroy [$net getWire]
  break
}
write_def $out/unrouted.def
puts "unrouted: $stripped"

# A flop is put half a flop further along its row, over the cell beside it.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
  set moved [$inst getName]
  break
}
detailed_route -check_only -output_drc $out/drc.rpt
puts "moved: $moved"
