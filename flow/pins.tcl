source flow/common.tcl
open_stage 2_2_macros

# PIN PLACES
# Every signal pin stands where its layout's record has it, so that the chip keeps the block's abstract. Release 4.0's layout keeps release 1.1's places, which flow/pin_record.py wrote from release 1.1's LEF. The compact layout's places were found by flow/pin_query.tcl from its outline and macro places, on release 4.0's edges and in its order.
source $pin_places

save_stage 2_3_pins
