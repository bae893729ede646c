include = ["signoff/hussar_feq.limits.toml", "signoff/hussar_feq.power.toml", "signoff/hussar_feq.block.toml"]

# The workload's activity counts from its first beat to its last word, with
# the bench's clocks at this configuration's periods.
[power]
workload = "+test=workload +seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the block's own limits, with clk at 10 ns and cfg_clk at 20 ns in func
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
