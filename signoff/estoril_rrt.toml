# Estoril-RRT sign-off configuration
include = "signoff/estoril_rrt.settings.toml"

[power]
workload = "test=virus"
