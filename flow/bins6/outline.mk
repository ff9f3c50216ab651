# written by flow/common/outline.py (make bins6_outline)
# slice core 1136.16 x 729.54 um (2367 sites, 193 rows)
# slice die 1137.12 x 731.22 um, 0.8315 mm2
# slice placeable 344434 um2, cells 213497 um2, utilization 62.0%
# port pocket 150.90 um, band between unturned SRAMs 266.00 um
# spine 461.16 um (122 rows), rows under the banks 91.72 um
# spine placeable 448313 um2, cells 228056 um2, utilization 50.9%
# outside the pass-through fences (98057 um2) 61.1%
# die 2334.24 x 1943.60 um, 4.537 mm2, aspect 1.201:1
SLICE_DIE_AREA = 0 0 1137.12 731.22
SLICE_CORE_AREA = 0.48 0.84 1136.64 730.38
TOP_DIE_AREA = 0 0 2334.24 1943.60
TOP_CORE_AREA = 10 10 2324.24 1933.60
