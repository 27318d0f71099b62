# FLOORPLAN
# The compact outline, 20% below release 4.0's die: 373 rows of 4,680 sites, 2,246.4 x 1,409.9 um, in a die of 2,284.8 x 1,523.3 um. The floorplan note derives the height stack, the channels and the utilisation.
set core_utilisation 0.658            ;# macros and release 4.0's routed cells over the compact core
set core_rows 373
set core_sites 4680

# MACROS
# The noise state macro sits under both columns, so the column loses 104 um to the track-count widths below.
set bank_channel 80.0                 ;# 254 signals on about 276 Metal3 and Metal5 tracks
set mirror_gap 56.0                   ;# 136 mirror nets on about 190 tracks

# PINS
set pin_places flow/pin_places_compact.tcl
