# Sardine-AFD power in monitor
include = "signoff/afd.common.toml"

# Power
# Only the power, ir and goals checks, and the bench and placement checks that measure the other goals, run with
# this file. The workload follows one locked channel on the crystal, and only its whole monitor dwells are
# counted.
[power]
mode = "mon"
workload = "+test=monitor_power +seed=13"
from_ns = "monitor_from_ns"
to_ns = "monitor_to_ns"

# Release 1.1 target for monitor power at tt
[[goal]]
figure = "power_mw"
max = 57.0
