include = "signoff/maltonic_wfs-eco.toml"
name = "maltonic_wfs-eco-bist"

# BIST WORKLOAD
# As for release 2.0: the drop over the window of the TAP run's first BIST run, in mbist mode.
[power]
mode = "mbist"
workload = "+test=tap"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
