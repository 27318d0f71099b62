include = "signoff/maltonic_wfs_compact_130.toml"
name = "maltonic_wfs_compact_130-bist"

# BIST WORKLOAD
# March C- runs all twelve macros at once. The drop is taken on the testbench's TAP run, over the window of its first BIST run, from loading BIST_START to the status read that finds DONE. The locked limit binds the functional workload only, and this configuration records the drop under BIST.
[power]
mode = "mbist"
workload = "+test=tap"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
