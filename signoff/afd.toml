# Sardine-AFD sign-off
include = "signoff/afd.common.toml"

# Power
# The bench names each run by its test and seed.
[power]
workload = "test=workload,seed=2"

# Release 1.1 target for acquisition power at tt
[[goal]]
figure = "power_mw"
max = 85.0
