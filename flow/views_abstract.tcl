# LEF abstract of the final layout

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_FINAL).odb
set tech [[ord::get_db] getTech]
set work $::env(VIEWS_WORK)
file mkdir $work

# Each layer in use is blocked over the whole die. The router reaches the edge pins through
# such a block, but found no access point at all once the pins were cut out of it.
set raw $work/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} {
  error "no obstructions in $raw"
}

# The writer also blocks the supply pin layer, over the supply pins, and the implant
# layers. The supply pin layer holds nothing but those pins, so its block is dropped, as
# are the implants, which no router reads.
set blocks [regexp -all -inline {    LAYER (\S+) ;\n(?:\s+RECT [^\n]*\n)+} [string range $text $cut end]]
set obstructions "  OBS\n"
set kept {}
foreach {block name} $blocks {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || $name eq $supply_pin_layer} continue
  append obstructions $block
  lappend kept $name
}
append obstructions "  END\nEND $design\n\nEND LIBRARY\n"

set out [open $::env(VIEWS_DIR)/$design.lef w]
puts -nonewline $out [string range $text 0 $cut]
puts -nonewline $out $obstructions
close $out
puts "abstract: obstructions on [join $kept { }], supply pins on $supply_pin_layer"
