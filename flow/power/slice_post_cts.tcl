source flow/common/sram_clock_attach.tcl
source flow/power/clock_match.tcl
source flow/common/post_cts.tcl
source flow/power/spare_flops.tcl
