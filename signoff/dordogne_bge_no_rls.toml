# The database of record on the workload with the RLS engine never enabled, so
# that its region stays gated off; run with --only power
include = ["signoff/dordogne_bge.toml"]

[power]
workload = "+test=workload_no_rls"
