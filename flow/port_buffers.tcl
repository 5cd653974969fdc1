# Port buffers
#
# Synthesis puts no buffer on the inputs, and hold repair puts delay cells on most of
# them, but not on all: the resets, apb_psel and scan_in[16] met logic directly in
# signoff-1. Those inputs get a buffer once hold repair is done, and set_dont_touch keeps
# setup repair from taking it out. A buffer on every input at placement instead crowded
# the rows under the pins, and the clock tree from clk came out 14 ps later.
# Clock ports have their tree, and the scan enable its own. An output that a logic gate
# drives gets a buffer in the same way (the APB read data leave the read mux directly).

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in [concat $::clock_ports [list $::scan_enable_port]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![is_buffer [[$iterm getInst] getMaster]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc buffer_inputs {} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [unbuffered_inputs] {
    set name [$bterm getName]
    set base port_[regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [insert_buffer -buffer_cell $::port_buffer -net [[$bterm getNet] getName] \
      -buffer_name $base -net_name ${base}_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    lappend names $name
  }
  puts "port buffers: [llength $names] ([join $names {, }])"
}

proc unbuffered_outputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && !([is_buffer $master] || [$master isSequential])} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc buffer_outputs {} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [unbuffered_outputs] {
    set name [$bterm getName]
    set base port_[regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [insert_buffer -buffer_cell $::port_buffer -net [[$bterm getNet] getName] \
      -buffer_name $base -net_name ${base}_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    lappend names $name
  }
  puts "output port buffers: [llength $names] ([join $names {, }])"
}
