# written by flow/common/outline.py (make bins6_outline)
# slice core 1124.64 x 737.10 um (2343 sites, 195 rows)
# slice die 1125.60 x 738.78 um, 0.8316 mm2
# slice placeable 344532 um2, cells 213497 um2, utilization 62.0%
# port pocket 139.38 um, band between unturned SRAMs 273.56 um
# spine 430.92 um (114 rows), rows under the banks 61.48 um
# spine placeable 368755 um2, cells 228056 um2, utilization 61.8%
# die 2311.20 x 1928.48 um, 4.457 mm2, aspect 1.198:1
SLICE_DIE_AREA = 0 0 1125.60 738.78
SLICE_CORE_AREA = 0.48 0.84 1125.12 737.94
TOP_DIE_AREA = 0 0 2311.20 1928.48
TOP_CORE_AREA = 10 10 2301.20 1918.48
