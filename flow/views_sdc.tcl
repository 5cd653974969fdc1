# Hand-off constraints of one mode, as the final layout resolves them

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set constraints [dict get [dict create func $::env(SDC) shift $shift_sdc] $mode]
set work $::env(VIEWS_WORK)
file mkdir $work

read_corner_libraries
read_db $::env(VIEWS_FINAL).odb
read_spef -corner slow $::env(VIEWS_FINAL).slow.spef
read_spef -corner fast $::env(VIEWS_FINAL).fast.spef

# Port budgets count from the register nearest the mean clock arrival, which the
# constraints find only once the tree is built and the parasitics are in.
set ::clock_tree_built 1
read_sdc $constraints
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}

set raw $work/$design.$mode.raw.sdc
write_sdc -digits 4 $raw
set handle [open $raw]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# The writer names the slow corner's library in each driving cell, which a session at the
# fast corner can't find. The constraints named the cell alone, and so does the view.
set lines [lmap line $lines {
  if {[string match "set_driving_cell *" $line]} { regsub { -library \S+} $line {} line }
  set line
}]

set header [list \
  "# $design constraints, $mode mode, as handed off" \
  "# Times in ps and loads in fF. Port delays count from the clock arrival at the named" \
  "# reference pin, the register nearest the mean arrival of its clock."]
set out [open $::env(VIEWS_DIR)/$design.$mode.sdc w]
puts $out [join [concat $header $lines] "\n"]
close $out

# The timing model is written without the drive on the clock ports, which would otherwise
# count into every arc and make hold at the top look better than it is.
if {$mode eq "func"} {
  set dropped 0
  set kept {}
  foreach line $lines {
    if {[regexp {^set_driving_cell .* \[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != [llength $clock_ports]} {
    error "found $dropped driving cells on the clock ports [join $clock_ports {, }], not one each"
  }
  set out [open $work/$design.model.sdc w]
  puts $out [join $kept "\n"]
  close $out
}
puts "constraints of $mode: [llength $lines] lines, clocks on [join $clock_ports {, }]"
