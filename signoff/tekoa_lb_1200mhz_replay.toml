# Power and drop of tekoa_lb at 1.2 GHz over the workload's replay window, the sustained load of
# a long replay. Only the power and ir checks are run with it (make signoff-replay).
include = "signoff/tekoa_lb_1200mhz.toml"
name = "tekoa_lb_1200mhz_replay"

[power]
from_ns = "replay_window_start_ns"
to_ns = "replay_window_end_ns"
