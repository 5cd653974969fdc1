# Power and drop of the release 1.4 layout over the workload's replay window (make signoff-replay).
include = "signoff/tekoa_lb_no_block.toml"
name = "tekoa_lb_no_block_replay"

[power]
from_ns = "replay_window_start_ns"
to_ns = "replay_window_end_ns"
