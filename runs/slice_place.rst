Slice placement
===============

The slice RTL at ``NUM_BINS = 8`` was synthesized (10,389 cells), floorplanned on
the pinwheel that ``sram_trial.rst`` proved, given four scan chains and placed.
Timing was read at the slow corner with scan flops, clock gates, 5% OCV and the
specification's uncertainty, with ideal clocks (``make timing``).

First run
---------

The clk_core paths met with 0.003 ns, but the SRAM read had only 0.01 ns left.
Its S2 registers had been drawn towards the center by their readers, so the
placer's repair put a 0.33 ns buffer on the output pin::

  g_sram[2].u_sram.u_sram/A_DOUT[31]   6.91   6.91
  max_cap3541/X (sg13g2_buf_2)         0.33   7.24
  u_pipeline.s2_word[95]/D             0.07   7.31
  slack                                               0.01

Fix
---

After global placement, and before the chains are stitched by location, each
register whose D pin is the only load of an SRAM output is moved in front of that
pin, just past the pin-side halo (``flow/slice/sram_registers.tcl``). 125 of the
128 outputs have such a register; three bits of the 128-bit word are unused.

============================ ============ ============
figure                       first run    second run
============================ ============ ============
clk_core WNS (ns)            0.003        -0.026
clk_core TNS (ns)            0.000        -0.026
clk_half WNS (ns)            3.143        3.137
SRAM read slack (ns)         0.01         0.51
same-pixel loop slack (ns)   0.57         0.57
standard-cell area (um2)     249,859      249,549
============================ ============ ============

The read now leaves the half nanosecond that the architecture expects. The
worst clk_core path is the same-pixel bypass, from the ``s3_bypass`` register
through the 2:1 mux in front of S4, the timestamp compare, bin select and
boundary update into ``s5_word[45]`` (-0.026 ns). The select fans out to every
bit of the word and costs about 0.9 ns before the compare starts, where the loop
from ``s5_word`` itself keeps 0.57 ns.

Floorplan
---------

The die is 1,360.32 x 910.98 um, with the four SRAMs in the pinwheel and the 103
signal ports on the spine edge at the pocket (x from 965.7 to 1,340.3 um).
``make check_floorplan`` passes every item but utilization: the cells take
249,549 um2 of 593,523 um2 free (42.0%, the project's count without halos), against
the specification's 62%. The SRAMs fix the outline, and the logic is 45% of the
23,000-cell estimate, so no outline that keeps the pinwheel reaches 62%. The
narrowest pinwheel (about 1,205 um wide) gives about 51%, and it would bring the
top's aspect to 1.07:1.

The scan swap turned 2,475 flops into scan flops. The four chains hold 619, 619,
619 and 618 flops; the last starts with the 66 clk_half registers and passes to
clk_core through one ``sg13g2_dllrq_1`` lockup latch. Both reset synchronizers
keep their two stages next to each other in a chain. ``scan_en`` drives a
tree of 413 buffers to its 2,475 scan enables.

Not checked
-----------

The clock tree, routing and extracted timing of the real slice were not run, nor
hold at the fast corner. The early sign-off run on the placed DEF gave SIGNOFF
PARTIAL (lock, exceptions, constrained and sdc pass).
