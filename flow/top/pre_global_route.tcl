source flow/top/slice_keepout.tcl
source flow/top/block_antennas.tcl
