include = ["signoff/hussar_feq_111.limits.toml", "signoff/hussar_feq.power.toml", "signoff/hussar_feq.block.toml"]

# The workload's activity counts from its first beat to its last word, with
# the bench's clocks at this configuration's periods.
[power]
workload = "+test=workload +seed=1 +period_ns=9"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the speed grade, with clk at 9 ns and cfg_clk at 18 ns in func, on the
# same database, netlist, DEF and GDS as the block's own configuration
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "9.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
