Outline from the first synthesis
================================

The plan sized the slice at 1,320 x 905 um and the die at about
2,700 x 2,300 um for 23,000 cells a slice and 22,000 at the top. Synthesis at
``NUM_BINS = 8``, the largest allowed setting, gives 10,389 cells for a slice
and about 13,070 for the top (``doc/size.rst``), so both levels started far
below the specification's 62%.

Runs before the change
----------------------

``slice_place_2`` (slice 1,360.32 x 910.98 um) and ``top_place_3`` (die
2,780.64 x 2,241.96 um, spine 400 um) gave, from ``make check_floorplan``::

  FAIL  utilization 42.0% (249549 of 593523 um2), target 62%
  FAIL  utilization 53.1% (260555 of 490906 um2), target 62%

Cause and fix
-------------

The slice's height was held at 905 um because the plan's pinwheel stacks an
unturned SRAM's depth (219.77 um) on a turned SRAM's length (685.49 um). That
is only needed when the spine-edge SRAM and the east turned SRAM overlap in x.
Below 905 um they share a band of height and are kept apart in x instead,
which needs a width of at least about 1,170 um. With the cells at 62% of the
area left by the SRAMs and their halos, and the die near 1.2:1, the slice
comes out at 1,254.72 x 835.38 um. The top's spine then sets its utilization;
415 um gave 58.5% and 400 um 64.1%, and 406 um gives 62.0%.

============================= ====================== ======================
figure                        before                 after
============================= ====================== ======================
slice outline (um)            1,360.32 x 910.98      1,254.72 x 835.38
slice utilization             42.0%                  63.7% at the floorplan
die (um)                      2,780.64 x 2,241.96    2,569.44 x 2,096.76
die area (mm2)                6.23                   5.39
aspect                        1.24:1                 1.225:1
spine height (um)             400                    406
top utilization               53.1%                  62.0%
slice clk_core WNS (ns)       -0.026                 0.075
top clk_core WNS (ns)         2.052                  2.054
============================= ====================== ======================

The slice's utilization is 62.0% on the placed design and 63.7% on the
floorplan, where the scan flops stand before the placer's resizing. Both
levels now pass every item of ``make check_floorplan``.

Also found
----------

The new placed-design check (``make check_placed``) failed twice on the way.
The scan stitching added its lockup latches and output buffers after the
supplies were connected, which left 12 supply pins of the slice on no net; the
stitching scripts now connect them. At the top, the slices' VSS was cut off
from the spine's, because the TopMetal1 straps stood one to a 40 um channel
and only VDD's landed in it; the straps now run in pairs 5 um apart with one
pair in the channel.

Not run
-------

Clock tree, routing, extraction and the fast corner were not run on either
level at the new outline.
