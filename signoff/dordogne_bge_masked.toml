# The database of record on the workload with lane 1 masked and lane 2 without
# stored beam, for the power of the regional gates; run with --only power
include = ["signoff/dordogne_bge.toml"]

[power]
workload = "+test=workload_masked"
