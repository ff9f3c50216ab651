Clock trees and routing
=======================

Both levels were taken from the placed databases through the clock tree,
global and detailed routing, fill and GDS, and read with sign-off's timing,
routing and antenna checks. The runs below were made while the clock tree
scripts were written. Slack is sign-off's, on its own extraction, at the worst
mode and corner (setup at slow, hold at fast).

======================== ========= ========= ========= ======================================
run                      setup     hold      skew      what it showed
======================== ========= ========= ========= ======================================
``slice_route_1``        +0.205    +0.046    0.456     SRAMs beside their S2 leaves, trees
                                                       unmatched (clk_core 1.21, clk_half
                                                       0.98 ns at slow)
``slice_route_2``        +0.202    +0.061    0.267     clk_half delayed to match clk_core
                                                       (1.726 and 1.793 ns at slow)
``top_route_1``          +1.884    -0.816    -         no pin access, then shift output hold
                                                       at ``pt_out``
``top_route_2``          +1.350    +0.086    -         two antenna misses, clock report
                                                       failed six limits
``top_route_3``          +1.230    +0.077    0.393     clock report passes every limit
======================== ========= ========= ========= ======================================

Slice
-----

The stock tree builder gave the SRAM clock pins a branch of their own, about
0.9 ns ahead of the registers. The pins are now taken off the clock net before
the tree is built (``flow/common/sram_clock_detach.tcl``) and hung afterwards on
a sibling of the leaf buffer that clocks the S2 registers
(``sram_clock_attach.tcl``). In ``slice_route_1`` the slice met setup and hold at
every corner, but its clk_half tree ended 0.23 ns before its clk_core tree.

The top balances its trees to the registers inside the slices, from the
insertion delays in the slice's timing views. With unequal slice trees it must
then feed the two clock pins apart. A first flat run of the trial top showed
clk_half 0.42 to 0.46 ns late at every slice pin, against the 0.15 ns that the
slice's constraints allow. ``flow/slice/clock_match.tcl`` therefore delays
clk_half at its root after the tree (ten ``sg13g2_buf_8``) until both trees end
at the same mean latency::

  clock: clk_core 1.714 ns, clk_half 0.819 ns at slow
  ...
  clock: clk_core 1.714 ns, clk_half 1.758 ns at slow
  clock: 10 buffers at the root of clk_half

Sign-off then read 1.726 and 1.793 ns at slow and 0.700 and 0.776 ns at fast
(``slice_route_2``), with the slice's skew down from 0.456 to 0.267 ns.

Sign-off's power check first stopped in its netlist reader, because the
lockup latch and its output net shared a name, and its port buffer rule failed
on the four scan inputs. The stitch script now names the net apart and puts a
buffer at each scan input.

DRC and LVS of the slice GDS of ``slice_route_1`` passed in sign-off (873 s and
383 s).

Top
---

The slice's first abstract closed every used layer whole, and the slice's edge
rails shut in all 412 pins (``DRT-0073``). The abstract now keeps its shapes
within 5 um of the edge (``write_abstract_lef -edge_detail 5``). It carries
antenna areas for every pin, so no diode hook was needed at first.

In shift mode one scan clock on both clock pins counted the pass-through ports
from the mean of the clk_core tree, which waits for the slices' insertion
delay and ends 1.4 ns after the clk_pt tree::

  fail output_hold/shift/slow_1p08V_125C: -0.81625 ns (at least 0), u_pass_through.stage3[12]$_DFF_PP0_/Q to pt_out[12]

The clk_pt pin now has a shift clock of its own (``scan_pt_clk``), held to the
same limits, and chain 19 and the ``pt_`` ports count from it. No path joins
the two trees.

``top_route_2`` met sign-off timing but failed the antenna check on two spine
nets into ``u_slice2`` (ratio 288.7 against 200 on ``ev_data[3]``), which the
router's own check had passed. A diode now goes beside each slice input before
global routing (132 diodes). The flat clock report failed six limits: the
slices' clk_half pins 0.18 to 0.19 ns late, the top's clk_half registers
0.478 ns after the slice clk_core registers that they feed, and a shift skew
of 0.87 ns. The result banks' clock pins were also 1.4 ns early in a first
run, on a branch of their own. The fixes:

* the banks' clock pins are taken off the tree like the slice's SRAMs and
  clocked with the nearest clk_half register behind a buffer of their own,
  since no leaf had room,
* after the tree, buffers go in front of the earlier clock pin of each slice
  until the two are within 0.05 ns (two ``sg13g2_buf_8`` at each clk_core pin).

In ``top_route_3`` the clock report passed every limit at both corners::

  match clk_half to clk_core (384 pairs)         0.348 ns  limit 0.40  pass
  ports clk_half less clk_core at u_slice1       0.053 ns  limit 0.15  pass
  skew clk_core across the block                 0.393 ns  limit 0.80  pass
  skew scan_clk across the block                 0.732 ns  limit 0.80  pass

The tree builder's ``-max_skew 0.25`` was set in the same run. It reported the
tree balanced, and the skews above are those of the whole flow.

Not checked in these runs
-------------------------

These runs read timing, routing and antennas only. Power, IR drop, DRC and LVS
of the top, and the whole sign-off of either level, belong to the release run
(``runs/README.rst``).
