# Sardine-AFD power in monitor
include = "signoff/afd.common.toml"

# Power
# The power and ir checks are the only ones run with this file. The workload follows one locked channel on the
# crystal, and only its whole monitor dwells are counted.
[power]
mode = "mon"
workload = "+test=monitor_power +seed=13"
from_ns = "monitor_from_ns"
to_ns = "monitor_to_ns"
