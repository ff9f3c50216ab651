source flow/slice/sram_registers.tcl
source flow/common/scan_stitch.tcl
