# Functional mode, trial of the 1.2 GHz grade

set core_period 833
set scan_enable 0
source [file join [file dirname [info script]] .. tekoa_lb.clocks.sdc]

# The specification's shares of the period, rounded up
set pd_delay 376
set dq_delay 542
set be_delay 417
source [file join [file dirname [info script]] .. tekoa_lb.ports.sdc]

source [file join [file dirname [info script]] tekoa_lb.async.sdc]
