include = "signoff/maltonic_wfs.toml"
name = "maltonic_wfs-bist"

# BIST WORKLOAD
# March C- runs all twelve macros at once, so the drop is taken on the testbench's TAP run, which starts BIST three times. The locked limit binds the functional workload only, and this configuration records the drop under BIST.
[power]
mode = "mbist"
workload = "+test=tap"
