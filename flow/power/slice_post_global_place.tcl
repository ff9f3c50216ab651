source flow/power/hold_spares.tcl
::spare_hold::take
source flow/slice/post_global_place.tcl
::spare_hold::give_back
