Top placement
=============

The top RTL was synthesized with ``edh_slice`` as a black box (13,071 cells,
2,385 registers), floorplanned with the four slices as hardened blocks, given
scan flops and its four chains, and placed (``make LEVEL=top synth floorplan
place``). The slices are the views of the placed slice in ``build/slice/views``
(LEF and Liberty at each corner), so every figure that crosses a slice port is
an estimate. Timing was read at the slow corner with 5% OCV, the
specification's uncertainty and ideal clocks, on the placed wire estimate
(``flow/top/report_place.tcl``).

Outline
-------

The slices measure 1,360.32 x 910.98 um and sit 10 um in from the die edges,
with the 40 um channel between west and east. The spine is held to 400 um, the
least that keeps the result banks' 336.46 um, the 20 um strip above them and
seven rows of bank logic under their pins. The die is then
2,780.64 x 2,241.96 um (1.24:1, 6.23 mm2).

A first run with the 430 um spine and a placeholder slice of 1,320 x 905 um gave
42.3% utilization in the spine, which led to the lower spine.

Timing
------

The first run with the slice's views and scan flops missed clk_core by
1.01 ns. The stock placement step repairs only slew and load, and a
``nand4_1`` in the crossbar's fan-in to the FIFOs drove 95 fF on a spine wire::

  g_fifo[2].u_fifo.count[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.417   0.417
  _11147_/Y (sg13g2_nand4_1)                                1.623   2.500
  ...
  g_fifo[1].u_fifo.entry[318]$_DFFE_PP_/D                           8.434
  slack                                                            -1.013

Setup is now repaired on the placed estimate before legalization
(``flow/top/place_repair.tcl``).

Once the chains were stitched, the scan ports still counted from clk_core, so
``scan_in[19]`` into the clk_pt chain became a crossing and ``scan_out[19]``
missed by 2.72 ns. Each scan port now counts from the clock of the register at
its end of the chain, as the specification's chain table gives it.

=============================== ========== ========== ==========
figure                          first run  second run final run
=============================== ========== ========== ==========
clk_core WNS (ns)               -1.013     -2.722     2.052
TNS, all clocks (ns)            -129.17    -4.344     0.000
clk_half WNS (ns)               1.405      3.206      3.210
clk_qtr WNS (ns)                2.483      2.731      2.732
clk_pt WNS (ns)                 3.673      -1.622     3.359
worst hold, ideal clocks (ns)   -0.21      -0.21      -0.026
=============================== ========== ========== ==========

The worst path of each clock in the final run:

========= ======== ================================== =========================================
clock     slack    start                              end
========= ======== ================================== =========================================
clk_core  2.052    ``ev_data[27]``                    ``g_lane[1].u_lane.head_kind[3]``
clk_half  3.210    ``u_result_buffer.host_data[38]``  ``top_scan_lockup_1``
clk_qtr   2.732    ``u_shot_sequencer.queue_kind[4]`` ``top_scan_lockup_2``
clk_pt    3.359    ``u_pass_through.stage3[72]``      ``pt_out[72]``
========= ======== ================================== =========================================

The only hold miss is ``u_slice3`` result data into result bank 1 (-0.026 ns,
0.043 ns in all), which the clock tree step repairs. In mode shift scan_clk
has 17.2 ns of setup slack.

Floorplan check
---------------

``tests/check_floorplan.py`` passes every item of the top but utilization:
260,555 um2 of cells (scan flops included) in 490,906 um2 of spine rows, 53.1%
against the specification's 62%. The spine's width is set by the slices and
its height by the banks, and the top's logic is 0.26 mm2 against the 0.35 mm2
that the architecture estimated, so no spine that holds the banks reaches 62%.

The check was seen to fail on ``tests/cases/top_floorplan_bad.def`` (with the
slice outline ``tests/cases/edh_slice_outline.lef``), a top with
``u_slice1`` unturned, a 60 um channel, no blockage in the north channel, the
banks over the slices' pockets, ``ev_valid[0]`` on the south edge and no
chains. It reported 30 failed items and exited with 1.

Scan
----

The flops were swapped for their scan twins after the floorplan
(``flow/common/scan_swap.tcl``) and the top's chains stitched by location after
global placement (``flow/top/scan_stitch.tcl``): chains 16 and 17 hold 641
clk_core flops each, chain 18 the 177 clk_half and 60 clk_qtr flops and then 642
clk_core flops, behind two lockup latches, and chain 19 the 224 clk_pt flops.
Each reset synchronizer keeps its two stages next to each other.

Not checked
-----------

The clock tree, routing, extracted timing and the fast corner were not run.
No shift simulation was run through the chains. The early sign-off run on the
placed DEF gave SIGNOFF PARTIAL (lock, constrained, exceptions and sdc pass).
