source flow/common/sram_clock_attach.tcl
source flow/common/post_cts.tcl
