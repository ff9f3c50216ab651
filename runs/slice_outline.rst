Shapes inside the slice outline
===============================

The slice's core filled its die exactly, so every shape drawn across the core
edge lay past the slice's boundary: the Metal1 rails of the outer rows, the
via stacks from those rails to the TopMetal1 straps, the Metal5 straps over
the SRAMs, and the wells and implants of the edge cells. The slice's abstract
shows none of them, so the top had to keep a 1 um band clear around each
slice instead.

``make check_outline`` (``tests/check_outline.py``) reads the final GDS flat
and compares every layer with the DEF's die. On the slice of the previous
release layout (rebuilt from commit ``8f49160``, run ``baseline``) it failed
on 17 layers::

  outline: FAIL TopMetal1 126/0: 14 shapes past the outline by up to 0.630 um
  outline: FAIL NWell 31/0: 40 shapes past the outline by up to 0.390 um
  outline: FAIL Metal5 67/0: 14 shapes past the outline by up to 0.310 um
  outline: FAIL Metal1 8/0: 4 shapes past the outline by up to 0.220 um
  outline: FAIL pSD 14/0: 116 shapes past the outline by up to 0.180 um
  outline: FAIL 17 layers reach past the outline

Fix
---

The core keeps its size from the 62% outline (1,254.72 x 835.38 um, 221 rows)
and moves one site (0.48 um) in from the die's sides and two Metal3 tracks
(0.84 um) in from its top and bottom. The die grows to 1,255.68 x 837.06 um,
1,051,080 um2 against the goal of 1,053,400 um2. The floorplan puts rows on
the row grid counted from the die's corner, which dropped the lowest row, so
``flow/slice/macros.tcl`` makes the rows again from the core's own corner
before it places the SRAMs against the core's edges. The top's die grows by
the slices' 1.92 um in x and 3.36 um in y.

The top's 1 um band around the slices (``slice_keepout.tcl``) is removed,
since its reason was the slices' overhang. A first top layout without it
(run ``closure_trial``, first pass) then broke M5.e eight times, with no shape
past any outline. The slice's abstract kept the detail of a 5 um edge zone
open, and the router ran a top wire inside the slice's outline 0.23 um from a
slice via stack on Metal5, where the deck wants 0.24 um beside a wide line::

  fail rule/M5.e: 8 of '5.17. M5.e Min. space of Metal5 lines if, at least one line
    is wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um'
    at (1245.48, 1249.70) in edh_top, (1558.98, 2082.15) in edh_top ... and 5 more

The abstract (``flow/common/abstract.tcl``) now closes Metal1 and Metal5 over
the whole slice, and Metal2 to Metal4 everywhere but within 5 um of the signal
pins, which the top reaches from outside. The second pass of
``closure_trial`` and runs ``record`` and ``release`` passed DRC at the top.
No band is kept outside the slices.

The top's spine was also brought back to the specification's 62%. The top
synthesizes to 12,274 to 12,302 cells (runs ``release`` and ``baseline``)
where the outline was set for about 13,070, and
the spine of 406 um left 59.0% on the new die. Two rows less (398.4 um, die
height 2,092.56 um) give 61.8%.

============================ ===================== ======================
figure                       before                after
============================ ===================== ======================
slice shapes past outline    17 layers, 0.630 um   none
slice die (um)               1,254.72 x 835.38     1,255.68 x 837.06
slice core (um)              0 0 1,254.72 835.38   0.48 0.84 1,255.20
                                                   836.22
slice rows                   221                   221
slice utilization at start   63.8%                 63.8%
top die (um)                 2,569.44 x 2,096.76   2,571.36 x 2,092.56
top die area (um2)           5,387,499             5,380,725
top aspect                   1.225:1               1.229:1
top utilization at start     59.1%                 61.8%
top keep-out band            1 um, Metal2-5        none (abstract closed but
                                                   beside the pins)
top DRC                      pass (with the band)  pass (run ``release``)
============================ ===================== ======================

The utilization figures are ``make check_floorplan``'s on the layouts of runs
``baseline`` and ``closure_trial``. ``make check_outline_bad`` adds one
Metal5 shape 0.3 um below a clean slice GDS and sees the check fail.
