source flow/power/hold_spares.tcl
::spare_hold::take
source flow/power/top_scan_stitch.tcl
::spare_hold::give_back
