# Power and drop of the ECO's layout over the workload's replay window, the sustained load of a
# long replay. Only the power and ir checks are run with it (make signoff-replay).
include = "signoff/tekoa_lb_min_trip.toml"
name = "tekoa_lb_min_trip_replay"

[power]
from_ns = "replay_window_start_ns"
to_ns = "replay_window_end_ns"
