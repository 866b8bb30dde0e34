# Sardine-AFD sign-off
include = "signoff/afd.common.toml"

# Power
# The bench names each run by its test and seed.
[power]
workload = "test=workload,seed=2"
