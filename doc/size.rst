Slice size
==========

The size of a slice is set by ``NUM_BINS``, the bins per pixel, which the
specification allows from 5 to 8. The setting is the parameter's default in
``rtl/slice/edh_slice.sv``; the top never overrides it. The estimate for a slice
was first estimated at 23,000 cells, and the setting is the one whose synthesized
count comes nearest. The planned size was later corrected to the synthesized one
(10,400 cells for a slice, 12,300 for the top).

Counts
------

Each count is of the flat netlist after synthesis at the slow corner, with every
register kept under its RTL name, before scan, placement and repair. Buffers and
tie cells are left out of the third column.

========= =============== ==================== =========== ============== ======
NUM_BINS  standard cells  without buffers/ties  registers  cell area um2  SRAMs
========= =============== ==================== =========== ============== ======
5         8,086           7,692                2,129       159,393        3
6         8,796           8,357                2,234       170,958        3
7         9,663           9,207                2,372       184,249        4
8         10,408          9,711                2,479       195,954        4
========= =============== ==================== =========== ============== ======

Each row comes from ``make synth SYNTH_DIR=build/slice/binsN
SYNTH_PARAMETERS='NUM_BINS N'``, which sets the parameter for that run only,
and the row for 8 from the default synthesis of run ``release``. The rows were
made on the RTL of that run's commit. At 5 and 6 bins the pixel word fits in 96 bits, so the
fourth SRAM reads nothing and synthesis removes it.

Setting
-------

No setting reaches the first estimate. ``NUM_BINS = 8`` comes nearest, with
10,408 cells, which is 45% of it, and it is the plan's own value. The slice is therefore
bounded by its four SRAMs rather than by its logic. On the plan's outline of
1,360.32 x 910.98 um the cells (scan flops and repair buffers included,
249,500 um2) took 42% of the slice's area less its SRAMs and halos, so the
outline was set from this size instead: a core of 1,254.72 x 835.38 um, where
they take 62% (run records ``slice_place_3`` and ``outline.rst``), in a die of
1,255.68 x 837.06 um (``slice_outline.rst``).

The top synthesizes to 12,274 standard cells (199,467 um2, 2,263 registers) with the slices as black boxes
(run ``release``), against the first estimate of 22,000.
The top of release 1.1, with the hot-pixel mask, synthesizes to 12,902
standard cells and 2,359 registers, 628 cells more than release 1.0, of which
the ECO places 768 in the release 1.0 layout, for 16,116 placed cells at the
top and 69,724 in all (run ``record_1.1``, ``runs/eco_mask.rst``).

Release 1.2 adds spare cells to both levels and counts them apart from the
function's cells. The spare slice places 13,535 cells, 13,402 of the function
and 133 spares (7 clusters of 19), and the spare top 16,268, 16,116 of the
function and 152 spares (8 clusters), for 70,408 placed cells in all, of
which 684 are spares (runs ``spares_slice`` and ``spares_top``,
``runs/spares.rst``; sign-off's own count of added cells leaves out the open
antenna diodes, 126 and 144). The top of release 1.2 synthesizes to 12,954
standard cells and 2,361 registers, 52 cells more than release 1.1. The guard
ECO adds none to the layout; it uses 17 spare gates and two spare flip-flops
of the top (run ``record_1.2``, ``runs/eco_guard.rst``).

Release 1.3 adds 33 clock gates to the slice and 74 to the top, and lets
synthesis drop the load multiplexers of every gated register. The slice
then synthesizes to 8,743 standard cells (183,334 um2, 2,485 registers, 33
gates), 1,665 fewer than before, and the top to 9,170 (179,626 um2, 2,361
registers, 77 gates with the divider's), 3,784 fewer than release 1.2's. Both
levels are laid out again with the spares designed in: the slice places
12,475 cells, 133 of them spares, and the top 12,773, 171 of them spares
(run ``record_1.3``, ``runs/power.rst``).


Release 1.4 sets ``NUM_BINS`` to 6 and gives each slice three SRAMs, as the
table above foresaw for 5 and 6 bins. On the gated RTL of release 1.3 the
slice then synthesizes to 7,287 standard cells (159,718 um2, 2,239
registers), 1,456 fewer than release 1.3's, with exactly three SRAMs in the
netlist. The top's RTL is unchanged and synthesizes to 9,241 cells against the
timing views of the 1.4 slice, which synthesis reads for the slices' pins. The
slice places 10,202 cells, 95 of them spares in 5 clusters, and the top
12,810, 152 of them spares in 8 clusters, for 53,618 placed cells in all and
14 SRAMs (runs ``record_1.4_slice`` and ``record_1.4_top``,
``runs/bins6.rst``).
