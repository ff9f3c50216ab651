source flow/slice/post_cts.tcl
source flow/power/spare_flops.tcl
