# Scan shift mode of the trial, both clocks at 100 MHz

set core_period 10000
set scan_enable 1
source [file join [file dirname [info script]] .. tekoa_lb.clocks.sdc]

set pd_delay 5000
set dq_delay 5000
set be_delay 5000
source [file join [file dirname [info script]] .. tekoa_lb.ports.sdc]

source [file join [file dirname [info script]] tekoa_lb.async.sdc]
