source flow/common/sram_clock_attach.tcl
source flow/top/slice_clock_pins.tcl
source flow/common/post_cts.tcl
