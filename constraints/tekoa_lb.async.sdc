# Clock crossings and asynchronous resets, in every mode

# clk and apb_pclk are asynchronous and meet only at two-flop synchronizers in the APB register file.
# Each crossing is bounded to one core period of the grade ($crossing_bound, which the mode's file
# sets) so that the handshake data settles before it is sampled, and its hold check is removed
# because the two edges have no fixed phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Both resets are asserted asynchronously and released through a synchronizer in each domain,
# so only a bound on the wire to those synchronizers is needed, one core period, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
