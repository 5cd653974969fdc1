# Scan shift mode, both clocks at 100 MHz

set core_period 10000
set scan_enable 1
source [file join [file dirname [info script]] tekoa_lb.clocks.sdc]

set pd_delay 5000
set dq_delay 5000
set be_delay 5000
source [file join [file dirname [info script]] tekoa_lb.ports.sdc]

# Crossings and resets are bounded by the shorter grade's core period in shift too, since the
# 1.2 GHz limits hold every maximum delay to 833 ps. Both clocks run at 100 MHz here, so the
# bound only keeps the wires short.
set crossing_bound 833
source [file join [file dirname [info script]] tekoa_lb.async.sdc]
