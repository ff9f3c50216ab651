Slice size
==========

The size of a slice is set by ``NUM_BINS``, the bins per pixel, which the
specification allows from 5 to 8. The setting is the parameter's default in
``rtl/slice/edh_slice.sv``; the top never overrides it. The estimate for a slice
is 23,000 cells, and the setting is the one whose synthesized count comes nearest.

Counts
------

Each count is of the flat netlist after synthesis at the slow corner, with every
register kept under its RTL name, before scan, placement and repair. Buffers and
tie cells are left out of the third column.

========= =============== ==================== =========== ============== ======
NUM_BINS  standard cells  without buffers/ties  registers  cell area um2  SRAMs
========= =============== ==================== =========== ============== ======
5         8,079           7,688                2,125       159,186        3
6         8,764           8,328                2,230       170,304        3
7         9,655           9,223                2,368       183,944        4
8         10,389          9,710                2,475       195,553        4
========= =============== ==================== =========== ============== ======

Each row comes from ``make synth SYNTH_DIR=build/slice/binsN
SYNTH_PARAMETERS='NUM_BINS N'``, which sets the parameter for that run only;
the default stands at 8. At 5 and 6 bins the pixel word fits in 96 bits, so the
fourth SRAM reads nothing and synthesis removes it.

Setting
-------

No setting reaches the estimate. ``NUM_BINS = 8`` comes nearest, with 10,389
cells, which is 45% of it, and it is the plan's own value. The slice is therefore
bounded by its four SRAMs rather than by its logic. On the plan's outline of
1,360.32 x 910.98 um the cells (scan flops and repair buffers included,
249,500 um2) took 42% of the slice's area less its SRAMs and halos, so the
outline was set from this size instead: 1,254.72 x 835.38 um, where they take
62% (run records ``slice_place_3`` and ``outline.rst``).

The top synthesizes to 13,009 standard cells (209,218 um2, 2,385 registers)
with the slices as black boxes, against the estimate of 22,000.
