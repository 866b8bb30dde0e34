# Sardine-AFD power in scan shift
include = "signoff/afd.common.toml"

# Power
# Only the power, ir and goals checks, and the bench and placement checks that measure the other goals, run with
# this file. The workload shifts random bits through the eight chains of the final netlist, and only the cycles
# after every chain is full are counted.
[power]
mode = "shift"
workload = "+test=shift_power +seed=14 +chains=8"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

# Release 1.1 target for scan shift power at tt
[[goal]]
figure = "power_mw"
max = 70.0
