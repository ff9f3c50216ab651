uplevel #0 {source flow/power/spares.tcl}
