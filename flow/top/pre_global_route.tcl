source flow/top/block_antennas.tcl
