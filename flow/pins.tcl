source flow/common.tcl
open_stage 2_2_macros

# PIN PLACES
# Every signal pin stands where release 1.1 has it, so that the chip keeps its floorplan and the block's abstract. The places were derived for release 1.0 from the edges that the floorplan note gives, and flow/pin_record.py wrote them from release 1.1's LEF.
source flow/pin_places.tcl

save_stage 2_3_pins
