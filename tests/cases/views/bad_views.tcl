# Faulty copies of the views, a folder for each read-back, with the FAIL text it must print

source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set bad $::env(VIEWS_BAD)

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc make_folder {check expected} {
  set folder $::bad/$check
  file delete -force $folder
  file mkdir $folder
  write_text $folder/expected "[join $expected \n]\n"
  return $folder
}

proc link_views {folder names} {
  foreach name $names {
    file link -symbolic $folder/$name [file normalize $::views/$name]
  }
}

# Abstract: the router's own, with the supply pins under an obstruction, and with its
# first signal pin taken out
set folder [make_folder abstract {{netlist ports meet a pin} {which holds the supply pins, is obstructed}}]
set text [read_text $work/$design.raw.lef]
set start [string last "\n  PIN " $text [string first "    USE SIGNAL ;" $text]]
regexp -start $start {\n  PIN (\S+)\n} $text -> pin
set end [expr {[string first "\n  END $pin\n" $text $start] + [string length "\n  END $pin"]}]
write_text $folder/$design.lef [string replace $text $start $end]
file copy $work/${design}_wrapper.v $folder
puts "abstract: pin $pin taken out, supply pins obstructed"

# Netlist: the slow parasitics lose their first 20 nets.
set folder [make_folder netlist {{loaded drivers without parasitics}}]
link_views $folder [list $design.v $design.fast.spef $design.func.sdc]
set text [read_text $views/$design.slow.spef]
set first [string first "\n*D_NET " $text]
set last $first
for {set net 0} {$net < 20} {incr net} { set last [string first "\n*D_NET " $text [expr {$last + 1}]] }
write_text $folder/$design.slow.spef [string replace $text $first [expr {$last - 1}]]
puts "netlist: 20 nets taken out of the slow parasitics"

# Model: the slow model stands in for the fast one, as when both corners were loaded.
set folder [make_folder model {{no faster at the fast corner}}]
link_views $folder [list $design.slow.lib $design.func.sdc]
write_text $folder/$design.fast.lib [string map [list "library (${design}_slow)" "library (${design}_fast)"] \
  [read_text $views/$design.slow.lib]]
file copy $work/${design}_wrapper.v $folder
puts "model: the slow model renamed as the fast one"
