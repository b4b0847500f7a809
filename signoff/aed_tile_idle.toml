# Power of an idle tile
# A tile whose lane LANE_ENABLE takes out is never started. Its power comes from the tile bench's idle run,
# which keeps start low as long as the workload runs, for the lane enable ECO's six-lane power goal.
include = "signoff/aed_tile.toml"

[power]
workload = "test=idle,verilator+quiet"
