# Functional mode of the 1.1 GHz grade (909 ps)

set core_period 909
set scan_enable 0
source [file join [file dirname [info script]] tekoa_lb.clocks.sdc]

set pd_delay 410
set dq_delay 590
set be_delay 455
source [file join [file dirname [info script]] tekoa_lb.ports.sdc]

set crossing_bound $core_period
source [file join [file dirname [info script]] tekoa_lb.async.sdc]
