include = ["signoff/hussar_feq_2k.limits.toml", "signoff/hussar_feq_2k.power.toml", "signoff/hussar_feq_2k.block.toml"]

# The workload's activity counts from its first beat to its last word.
[power]
workload = "+test=workload +seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
