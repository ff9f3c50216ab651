source flow/common/sram_clock_attach.tcl
source flow/slice/clock_match.tcl
source flow/common/post_cts.tcl
