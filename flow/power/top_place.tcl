source flow/top/place.tcl

# the fences first, since no cluster goes into one
uplevel #0 {source flow/power/spares.tcl}
