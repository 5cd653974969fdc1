# Scan shift mode, both clocks at 100 MHz

set core_period 10000
set scan_enable 1
source [file join [file dirname [info script]] tekoa_lb.clocks.sdc]

set pd_delay 5000
set dq_delay 5000
set be_delay 5000
source [file join [file dirname [info script]] tekoa_lb.ports.sdc]

# Crossings and resets keep the 1.1 GHz grade's bound of 909 ps in shift at both grades, as
# in release 1.4: both clocks run at 100 MHz here, so the bound only keeps the wires short.
set crossing_bound 909
source [file join [file dirname [info script]] tekoa_lb.async.sdc]
