# Estoril-RRT power and static drop at sustained load
# Use with --only power,ir. The virus is the signed-off workload.
include = "signoff/estoril_rrt.settings.toml"
name = "estoril_rrt-sustained"

[power]
workload = "test=sustained"
