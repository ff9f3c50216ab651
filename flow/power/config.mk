# LEVEL=power makes the patched sources and stands for the top of release 1.3.
include flow/power_top/config.mk
