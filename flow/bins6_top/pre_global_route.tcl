source flow/top/pre_global_route.tcl

# Wire capacitance of the signal layers as sign-off's extraction gives it at
# the slow corner, fitted over the nets longer than 200 um of the fourth 1.4
# top (pF/um). The platform's table stops at Metal5 and prices Metal5 at about
# half of this, so repair took wires that climb over a result bank at a third
# to a half of their extracted load and left them on buf_1 and inv_1 drivers.
# TopMetal1's resistance is that of the technology LEF at its 1.64 um width.
set_layer_rc -layer Metal2 -capacitance 1.96E-04
set_layer_rc -layer Metal3 -capacitance 2.14E-04
set_layer_rc -layer Metal4 -capacitance 2.12E-04
set_layer_rc -layer Metal5 -capacitance 1.50E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.44E-04
