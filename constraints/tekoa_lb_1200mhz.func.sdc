# Functional mode of the 1.2 GHz grade (833 ps), which the flow implements against. The port
# budgets keep the specification's shares of the core period, rounded up: decode queue 65%
# (542 ps), predecode 410/909 (376 ps), back end 455/909 (417 ps). Crossings and resets are
# bounded by one core period. APB and the scan ports are as at 1.1 GHz.

set core_period 833
set scan_enable 0
source [file join [file dirname [info script]] tekoa_lb.clocks.sdc]

set pd_delay 376
set dq_delay 542
set be_delay 417
source [file join [file dirname [info script]] tekoa_lb.ports.sdc]

set crossing_bound $core_period
source [file join [file dirname [info script]] tekoa_lb.async.sdc]
