source flow/common.tcl
open_stage 2_5_grid

set_dont_use $layout_dont_use
global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 3_1_global
