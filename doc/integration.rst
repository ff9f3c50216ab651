=============================
Silchar-EDH integration notes
=============================

``edh_top`` is delivered to the chip as a hard block of 2,571.36 x
2,092.56 um. Four ``edh_slice`` partitions fill its corners and a horizontal
spine between them holds the top's logic and the two result banks. The event
lanes and ``clk_core`` enter on the north edge, and the host, shot, phase and
test ports sit on the south edge, both at the 40 um channel between the west
and east slices. The pass-through enters on the west edge and leaves on the
east edge, both at the spine. Supplies are TopMetal2 straps over the whole
block.

Every figure in this document is from run ``release``, the ``make signoff``
of commit ``55fe01d`` (release 1.0) with its hand-off views, unless another
run is named. The figures were read on run ``record`` of commit ``8efa869``,
whose design files are the same, and the release run reproduced every
sign-off figure, the flat timing and the deliverable table exactly.
Positions are in um from the block's origin, its lower left corner. Times are
in ns. The sections Release 1.4, Release 1.3, Release 1.2 and Release 1.1 give
what differs in those releases.


Release 1.4
===========

Release 1.4 is the block at six bins a pixel for a chip that needs less
histogram depth (specification, Six-bin derivative). The function, the ports,
the clocks, the modes and the SDC files are those of release 1.3. Each slice
holds three 512x32 SRAMs instead of four, 14 macros in all, and both levels
are new layouts on outlines of their own. Release 1.3 stays the block at
eight bins. The figures below are from runs ``record_1.4_slice`` and
``record_1.4_top`` and the flat timing on their netlists
(``runs/bins6.rst``). The release run ``release_1.4`` of commit ``43b214d``
rebuilt both levels and signed them off at a release with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Release 1.4
   * - block outline
     - 2,571.36 x 2,092.56 um (5.381 mm2)
     - 2,334.24 x 1,943.60 um (4.537 mm2), aspect 1.201:1
   * - slice outline
     - 1,255.68 x 837.06 um
     - 1,137.12 x 731.22 um
   * - SRAMs
     - 4 in each slice, 2 result banks (18)
     - 3 in each slice, 2 result banks (14)
   * - ports
     - as in section Pins
     - the same names, directions and widths, checked by sign-off's frozen
       check against the 1.3 layouts at both levels
   * - pins
     - as in section Pins
     - the same edges and order of groups, placed on the new outline: north
       and south pins over the 40 um channel at the die's centre, west and
       east pins at the spine (flow/top/pins.tcl)
   * - supplies
     - TopMetal2 straps over the whole block
     - the same, with the straps' offset taken from the channel on the new
       outline
   * - slice abstract (LEF)
     - 1,255.68 x 837.06 um, 105 pins
     - 1,137.12 x 731.22 um, the same 105 pins in a pocket of 150.9 um on the
       spine edge, obstructions of three SRAMs
   * - slice timing views
     - eight-bin slice
     - rewritten on the six-bin slice, one corner a session
   * - power on the workload, slice
     - 19.08 mW
     - 17.02 mW
   * - power on the workload, top with four slices
     - 92.25 mW
     - 83.49 mW
   * - placed cells, slice and top
     - 12,475 and 12,773
     - 10,202 and 12,810, spares included
   * - worst setup, sign-off (slow)
     - slice +0.235, top +0.946 ns
     - slice +0.283, top +1.269 ns
   * - worst hold, sign-off (fast)
     - slice +0.077, top +0.085 ns
     - slice +0.041, top +0.103 ns
   * - clk_core insertion at each slice, flat (slow)
     - 3.25 to 3.27 ns
     - 2.837 to 2.847 ns

A chip that takes release 1.4 in place of release 1.3 sees the same ports and
timing budgets on a smaller outline with new pin positions, so its floorplan
and its routes to the block change while its netlist and constraints do not.
``make LEVEL=bins6_top handoff`` builds the views of release 1.4 into
``build/bins6_top/handoff/`` from the sign-off runs of both 1.4 levels.


Release 1.3
===========

Release 1.3 lowers the block's power with the function, ports, pins, outline,
supplies and SDC files of release 1.2 (specification, Clock gating and
power). Registers that hold their value in most cycles sit behind
integrated clock gates (``sg13g2_slgcp_1``), 33 in each slice and 74 at the
top besides the divider's three, and each slice writes only the SRAMs whose
part of a pixel word changes. Both levels are new layouts of the patched RTL,
so the chip takes release 1.3 as a drop-in for 1.2. The figures below are
from run ``record_1.3`` (``runs/power.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.2
     - Release 1.3
   * - power on the workload, slice
     - 40.06 mW
     - 19.08 mW
   * - power on the workload, top with four slices
     - 184.95 mW
     - 92.24 mW
   * - pins (LEF shapes, layers, positions), outline
     - as in section Pins
     - unchanged, checked by sign-off's frozen check at both levels
   * - slice abstract (LEF)
     - the spare slice
     - size and all 105 pins (shapes, layers, directions) as in release 1.2; the pins' antenna figures and the obstructions follow the new routing
   * - slice timing views
     - the spare slice
     - rewritten on the new slice; clock arrival at the slice's clk_core
       pin about 0.7 ns later (the gates' cell and subtree)
   * - clock gates
     - the divider's three
     - 33 in each slice, 77 at the top; every test enable is ``scan_en``
   * - placed cells, slice and top
     - 13,535 and 16,268
     - 12,475 and 12,773, spares included
   * - spare cells
     - 7 clusters in each slice, 8 at the top
     - 7 and 9, placed with the design, every logic cell within 299 um
       (slice) and 272 um (top) of one
   * - clk_core insertion at each slice, flat (slow)
     - 2.40 ns
     - 3.25 to 3.27 ns
   * - worst setup, sign-off (slow)
     - slice +0.295, top +0.166 ns
     - slice +0.235, top +0.946 ns
   * - worst hold, sign-off (fast)
     - slice +0.072, top +0.089 ns
     - slice +0.077, top +0.085 ns
   * - static IR drop
     - slice 0.040%, top 0.163%
     - slice 0.021%, top 0.216%

In mode shift ``scan_en`` opens every gate, so every flip-flop shifts on
scan_clk as before, and the gates' latches are not on the chains. The chains
keep their ports and their count; their lengths follow the new netlists and
are given by the scan shift check of each level. A gate's enable is timed as
a clock gating check at both corners. The slice's clock pins take longer to
reach its registers, which the timing views carry, so the top balances its
trees to them as before. ``make LEVEL=power_top handoff`` builds the views of
release 1.3 into ``build/power_top/handoff/`` from the sign-off runs of both
1.3 levels and holds them to each other as for the other releases.

Release 1.3 passes sign-off at both levels when the bench additions of
release 1.3 count, but not at a release, where only the design's own bench
counts. That bench reaches the slice only through the top's ports and
catches 25 of the slice's 30 drawn mutants, one short of the bar, and the
top fails its levels check with the slice. The slice bench that catches the
26th holds the slice's ports to their rules (interface, Slice ports).


Release 1.2
===========

Release 1.2 adds spare cells to the base layers of both levels and makes one
change in metal and vias alone: the gate guard (specification, Gate guard).
The configuration register ``gate_guard`` at address 6 (interface,
Configuration registers) closes ``shot_gate`` in the last clk_qtr cycle of
every shot period while its bit 0 is set. With the bit clear, the default
after reset, every port behaves as in release 1.1, so a chip that never
writes address 6 sees no change. Ports, pins, outline, supplies and the SDC
files are those of release 1.1. The figures below are from run
``record_1.2`` (``runs/eco_guard.rst``, ``runs/spares.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.2
   * - pins (LEF shapes, layers, positions)
     - as in section Pins
     - unchanged
   * - slice abstract (LEF)
     - release 1.0
     - byte for byte that of release 1.0
   * - slice timing views
     - release 1.0
     - rewritten on the spare slice's extraction; the tables differ in
       their last digits
   * - spare cells
     - none
     - 7 clusters of 19 cells in each slice, 8 at the top, in the middle of
       the spine; 17 gates and two flip-flops of the top are used by the
       guard
   * - top registers
     - 2,359
     - 2,361
   * - placed cells, slice and top
     - 13,402 and 16,116
     - 13,535 and 16,268, spares included
   * - chain 17
     - 696 flip-flops
     - 698 flip-flops, no lockup latch
   * - setup, sign-off (slow)
     - +0.166
     - +0.166
   * - hold, sign-off (fast)
     - +0.091
     - +0.089
   * - clk_core to clk_qtr setup, flat (slow)
     - 3.038
     - 2.923
   * - clk_core skew across the block, flat (slow)
     - 0.473
     - 0.474
   * - power on the workload
     - 184.93 mW
     - 184.95 mW
   * - static IR drop
     - 0.163%
     - 0.163%

The two new registers hang on present clk_core leaves, so the tree and the
mean clock arrival of the top's registers, the port reference of the SDCs,
are those of release 1.1. ``make LEVEL=guard handoff`` builds the views of
release 1.2 into ``build/guard/handoff/``, from the guard top's sign-off run
and the spare slice's GDS, views and sign-off run, and holds them to each other
as for the other releases. The sizes of run ``release_1.2`` are: ``edh_top.gds`` 40,672,550
bytes, ``edh_top.lef`` 275,962, ``edh_top_slow.lib``, ``_typ.lib`` and
``_fast.lib`` 1,199,264, 1,211,065 and 1,228,026, ``edh_top_func.sdc``
165,650 and ``edh_top_shift.sdc`` 165,373, ``edh_top.v`` 2,071,819 and each
``edh_top_CORNER.spef`` about 20.2 MB.

The spares stay in their base state (inputs tied, outputs open, flip-flops
off the chains with their clocks tied low) until a later change uses them.
The tester sees no difference, since the spare flip-flops are on no chain.


Release 1.1
===========

Release 1.1 adds the hot-pixel mask (specification, Event path, Hot-pixel
mask) as a functional ECO on the layout of release 1.0. Four configuration
registers, ``mask0`` to ``mask3`` at addresses 8 to 11, are written by CONFIG
words on lane 0 like the others (interface, Configuration registers), and
photons of a masked pixel are dropped at the lane head. Ports, handshakes,
pins, outline, supplies and the slices are those of release 1.0, and the SDCs
are the same files. The figures below are from run ``record_1.1``, the
``make signoff --record`` of commit ``87e08cb``, whose design is that of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Release 1.1
   * - pins (LEF shapes, layers, positions)
     - as in section Pins
     - unchanged, all 842 layer and rectangle entries equal
   * - LEF antenna figures
     - 
     - ``ev_data[23]`` and ``ev_data[60]`` have new Metal4 figures, since
       their wires were rerouted
   * - top registers
     - 2,263
     - 2,359
   * - placed cells of the top
     - 15,398
     - 16,116
   * - chain 17
     - 600 flip-flops
     - 696 flip-flops, no lockup latch
   * - setup at the event inputs, sign-off (slow)
     - +1.061
     - +0.166 (``ev_data[93]`` into lane 3's head)
   * - hold, sign-off (fast)
     - +0.090
     - +0.091
   * - mean clk_core arrival of the top's registers, slow / typ / fast
     - 2.304 / 1.423 / 0.926
     - 2.351 / 1.451 / 0.942
   * - mean clk_half arrival of the top's registers, slow / typ / fast
     - 2.419 / 1.494 / 0.974
     - 2.447 / 1.510 / 0.982
   * - clk_core skew across the block, flat (slow)
     - 0.302
     - 0.473
   * - clk_core insertion at the slices, flat (slow)
     - 2.38 to 2.49
     - 2.40 to 2.50
   * - clk_half against clk_core at the slice pins, flat (slow)
     - 0.095 at most
     - 0.101 at most
   * - power on the workload
     - 184.06 mW
     - 184.93 mW
   * - static IR drop
     - 0.162%
     - 0.163%

The 96 new registers are clocked from clk_core through 12 leaf buffers of
their own, which hang on present branches of the tree, so the mean arrival of
the top's registers, the port reference of the SDCs, moves 0.047 ns later at
the slow corner and 0.016 ns at the fast corner. A chip that balances its
tree to the block must use the figures of release 1.1. The event inputs keep
their budget of 3.5 ns, but the block's own margin behind it is now 0.166 ns,
so the budget must be held.

``make LEVEL=eco handoff`` builds the views of release 1.1 into
``build/eco/handoff/`` from the ECO's sign-off run, as ``make handoff`` builds
those of release 1.0 into ``build/handoff/``, and holds them to each other in
the same way. The sizes of run ``record_1.1`` are: ``edh_top.gds`` 40,483,890
bytes, ``edh_top.lef`` 275,962, ``edh_top_slow.lib``, ``_typ.lib`` and
``_fast.lib`` 1,199,360, 1,211,118 and 1,227,831, ``edh_top_func.sdc`` 165,650
and ``edh_top_shift.sdc`` 165,373, ``edh_top.v`` 2,058,468 and each
``edh_top_CORNER.spef`` about 20.0 MB. The slice's views are those of release
1.0. Every other figure of this document is of release 1.0.


Outline and orientation
=======================

The block is placed in R0, as the hand-off LEF draws it
(``FOREIGN edh_top 0 0``, ``CLASS BLOCK``, no ``SYMMETRY``). The pin edges and
positions below assume this orientation.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 40

   * - Instance
     - Master
     - Orientation
     - Lower left to upper right
   * - ``u_slice0``
     - ``edh_slice``
     - R0
     - 10.00, 1,245.50 to 1,265.68, 2,082.56
   * - ``u_slice1``
     - ``edh_slice``
     - MY
     - 1,305.68, 1,245.50 to 2,561.36, 2,082.56
   * - ``u_slice2``
     - ``edh_slice``
     - MX
     - 10.00, 10.00 to 1,265.68, 847.06
   * - ``u_slice3``
     - ``edh_slice``
     - R180
     - 1,305.68, 10.00 to 2,561.36, 847.06
   * - ``u_result_buffer.g_bank[0]``
     - 1024x64 SRAM
     - R0
     - 70.08, 888.30 to 854.56, 1,224.76
   * - ``u_result_buffer.g_bank[1]``
     - 1024x64 SRAM
     - MY
     - 1,716.96, 888.30 to 2,501.44, 1,224.76

The spine runs from y = 847.06 to 1,245.50 (398.44 um), and the channel
between the west and east slices from x = 1,265.68 to 1,305.68. Each slice
holds its own four 512x32 SRAMs. Cells, slices and banks stay at least 10 um
inside the outline on every side.


Pins
====

Every signal pin is a single rectangle on the block's edge, 0.20 um wide and
0.72 um deep. A position is the center of the pin along its edge, x for the
north and south edges and y for the west and east edges. Metal2 and Metal4
are vertical layers on a 0.48 um track pitch, Metal3 and Metal5 horizontal on
0.42 um, and on the north and south edges one track position often carries a
pin on each of its two layers. The bits of a bus do not follow their index
along the edge, so the LEF is the reference for the position of each bit.
The LEF has 379 signal pins.

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 26 18

   * - Pins
     - Dir
     - Layers (pins)
     - Span of x
     - Least pitch
   * - ``ev_data[103:0]``
     - in
     - Metal2 (57), Metal4 (47)
     - 1,265.76 to 1,305.60
     - 0.48 on each layer
   * - ``ev_valid[3:0]``
     - in
     - Metal2 (3), Metal4 (1)
     - 1,275.84 to 1,287.84
     - 0.48 on Metal2
   * - ``ev_ready[3:0]``
     - out
     - Metal2 (2), Metal4 (2)
     - 1,282.08 to 1,288.32
     - 0.48 on Metal4
   * - ``clk_core``
     - in
     - Metal4
     - 1,305.60
     -
   * - ``rst_n``
     - in
     - Metal4
     - 1,271.04
     -

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 26 18

   * - Pins
     - Dir
     - Layers (pins)
     - Span of x
     - Least pitch
   * - ``host_data[63:0]``
     - out
     - Metal2 (32), Metal4 (32)
     - 1,290.72 to 1,305.60
     - 0.48 on each layer
   * - ``host_valid``
     - out
     - Metal2
     - 1,290.24
     -
   * - ``host_ready``
     - in
     - Metal4
     - 1,290.24
     -
   * - ``shot_fire``, ``shot_frame``
     - out
     - Metal2, Metal4
     - 1,269.60
     -
   * - ``shot_gate``, ``shot_group``
     - out
     - Metal2, Metal4
     - 1,270.08
     -
   * - ``shot_sync``
     - in
     - Metal2
     - 1,270.56
     -
   * - ``phase_qtr``, ``phase_half``
     - out
     - Metal2, Metal4
     - 1,289.76
     -
   * - ``scan_in[19:0]``
     - in
     - Metal2 (10), Metal4 (10)
     - 1,265.76 to 1,289.28
     - 0.48 on each layer
   * - ``scan_out[19:0]``
     - out
     - Metal2 (11), Metal4 (9)
     - 1,267.68 to 1,287.36
     - 0.48 on each layer
   * - ``scan_en``
     - in
     - Metal2
     - 1,279.20
     -
   * - ``test_mode``
     - in
     - Metal4
     - 1,270.56
     -

West and east edges
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 24 18 18

   * - Edge
     - Pins
     - Dir
     - Layers (pins)
     - Span of y
     - Least pitch
   * - west
     - ``pt_in[73:0]``
     - in
     - Metal3 (66), Metal5 (8)
     - 874.44 to 1,194.06
     - 0.42 on Metal3
   * - west
     - ``clk_pt``
     - in
     - Metal3
     - 1,016.40
     -
   * - west
     - ``rst_pt_n``
     - in
     - Metal3
     - 871.08
     -
   * - east
     - ``pt_out[73:0]``
     - out
     - Metal3 (32), Metal5 (42)
     - 874.44 to 1,194.06
     - 0.42 on each layer

The west and east pins are spread unevenly over about 320 um of the spine.


Supplies
========

``VDD`` and ``VSS`` are pins on TopMetal2 only. Their straps run east to west
across the block and alternate, one net every 25.2 um.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 12 22 22

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centers of the straps (y)
     - Extent (x)
   * - ``VDD``
     - TopMetal2
     - 41
     - 6.0
     - 50.4
     - 61.74 to 2,077.74
     - 10.08 to 2,561.28
   * - ``VSS``
     - TopMetal2
     - 41
     - 6.0
     - 50.4
     - 36.54 to 2,052.54
     - 10.08 to 2,561.28

Inside the block the straps reach the slices' TopMetal1 supply pins and the
spine's TopMetal1 straps through vias (``flow/top/pdn.tcl``). TopMetal2 is the
kit's top metal, so the chip's grid joins the block on TopMetal2 itself, at the
straps. The LEF obstructs TopMetal2 from 5 um inside the edge, while the straps
begin 10.08 um inside it, so a router that honors the obstruction cannot reach
a strap from beside the block. The chip's grid must therefore be drawn onto the
straps, for example as TopMetal2 straps of its own on the same tracks. No run
of this project has made that connection.

Static IR drop is limited to 3% per rail for a slice's cells. The drops of the
two levels add, so the limit is shared as 1% at the top and 2% in a slice.
Each level's analysis takes its own supply pins as ideal sources, which are the
41 TopMetal2 straps of each net at the top and the 76 TopMetal1 straps of each
net in a slice. The chip's own drop up to the TopMetal2 straps therefore comes
on top of the figures below (run ``release``), and every strap must be fed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - top
     - 1%
     - 0.162% (1.94 mV)
     - 0.143% (1.71 mV)
   * - slice
     - 2%
     - 0.040% (0.49 mV)
     - 0.027% (0.32 mV)


Keep-outs
=========

The chip cannot route over the block on any layer. The LEF obstructs Metal1 to
TopMetal2 from 5 um inside the outline over the whole block. In the outer
5 um band it shows the block's own shapes as they are, so a router that reads
the LEF keeps its spacing to them. Metal1 and TopMetal2 are clear in the band.
Metal2 to TopMetal1 are obstructed where the block's wires reach its pins, at
the channel mouths on the north and south edges and along the spine on the
west and east edges. Some of the block's own wires also run in its margin, and
these show in the band as well, for example on Metal5 along the whole north
edge and on Metal4 along the west edge beside ``u_slice0``.

The block's cells and macros keep 10 um from the outline, and no shape of its
GDS lies past the outline (views check, run ``release``). No halo beyond the
outline is needed by the block itself.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 12 48

   * - Pin
     - Edge
     - Position
     - Layer
     - Capacitance in the models (slow, typical, fast)
   * - ``clk_core``
     - north
     - x = 1,305.60
     - Metal4
     - 0.117, 0.105, 0.094 pF
   * - ``clk_pt``
     - west
     - y = 1,016.40
     - Metal3
     - 0.042, 0.039, 0.037 pF

``clk_core`` (125 MHz) is buffered down the north channel to the divider at
the spine's center. There a 2-bit counter and three matched clock gates make
``clk_half`` (16 ns) and ``clk_qtr`` (32 ns) and start the ``clk_core`` tree,
so the chip supplies ``clk_core`` and ``clk_pt`` only. ``phase_half`` and
``phase_qtr`` are registered ``clk_core`` outputs that mark the ``clk_core``
cycles ending at a rising edge of ``clk_half`` and ``clk_qtr``. The host and
shot ports change only at those edges (interface, section Conventions).
``clk_pt`` (100 MHz) is asynchronous to ``clk_core`` and clocks the
pass-through alone, and no path joins the two.

Insertion delay
---------------

The chip balances its tree to the block's mean clock arrival, the mean of the
early and late arrival over every register and memory clock pin of the clock,
the slices' included (specification, section Clocks, Port reference). The
port budgets count from the register nearest that mean. The lockup latches are
not counted.

.. list-table:: Flat timing of run ``release``, 5% OCV, in ns
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Clock
     - Corner
     - Pins
     - Mean (port reference)
     - Earliest (early)
     - Latest (late)
   * - ``clk_core``
     - slow
     - 11,485
     - 2.228
     - 1.994
     - 2.506
   * - ``clk_core``
     - fast
     - 11,485
     - 0.943
     - 0.846
     - 1.055
   * - ``clk_half``
     - slow
     - 443
     - 2.314
     - 2.110
     - 2.864
   * - ``clk_half``
     - fast
     - 443
     - 0.949
     - 0.874
     - 1.149
   * - ``clk_qtr``
     - slow
     - 61
     - 2.450
     - 2.306
     - 2.595
   * - ``clk_qtr``
     - fast
     - 61
     - 0.950
     - 0.891
     - 1.006
   * - ``clk_pt``
     - slow
     - 224
     - 1.051
     - 0.970
     - 1.178
   * - ``clk_pt``
     - fast
     - 224
     - 0.440
     - 0.386
     - 0.488

Flat timing runs at the slow and fast corners only. The hand-off models give
each clock pin a ``min_clock_tree_path`` and ``max_clock_tree_path`` table
over its input transition. At 0.097 ns they read as follows.

.. list-table:: Hand-off models of run ``release``, rising clock, in ns
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pin
     - Corner
     - Minimum
     - Maximum
     - Flat mean
   * - ``clk_core``
     - slow
     - 1.843
     - 2.547
     - 2.228
   * - ``clk_core``
     - typical
     - 1.198
     - 1.596
     -
   * - ``clk_core``
     - fast
     - 0.832
     - 1.058
     - 0.943
   * - ``clk_pt``
     - slow
     - 0.978
     - 1.078
     - 1.051
   * - ``clk_pt``
     - typical
     - 0.623
     - 0.680
     -
   * - ``clk_pt``
     - fast
     - 0.414
     - 0.472
     - 0.440

The models were not compared with flat timing.

The hand-off SDCs resolve each port reference to a register of the top, with
the slices read as timing models, so their reference for ``clk_core`` is the
mean of the top's own 1,801 registers. That mean is 2.304 at the slow corner
and 0.926 at the fast corner, 0.076 later and 0.017 earlier than the whole
block's. For ``clk_half`` the SDCs' references are 2.419 and 0.974, against
2.314 and 0.949. For ``clk_qtr`` and ``clk_pt``, which clock nothing in the
slices, the two agree. A chip that times the block with these SDCs must allow
for this difference on the ``clk_core`` and ``clk_half`` ports.

In mode shift the tester drives one shift clock into both ``clk_core`` and
``clk_pt``. The divider's gates then pass every edge, so ``clk_half`` and
``clk_qtr`` follow it.


Resets
======

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on each clock that they reset (the slices hold their
own). In ``test_mode`` each synchronizer is bypassed by the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - Pin
     - Edge
     - Clears
     - Keeps running
     - Minimum low time
   * - ``rst_n``
     - north
     - The histogrammer, in the top and in the four slices (``clk_core``,
       ``clk_half`` and ``clk_qtr`` domains).
     - the pass-through
     - 8 ``clk_core`` cycles (64 ns)
   * - ``rst_pt_n``
     - west
     - The three pass-through stages.
     - the histogrammer
     - 2 ``clk_pt`` cycles (20 ns)

Either reset may be applied alone in any cycle. The core reset is released at
the second or third ``clk_core`` edge after ``rst_n`` rises, and the lanes are
ready one edge later. Each slice then spends 512 ``clk_core`` cycles writing
its pixels with ``ev_ready`` low, and the first frame starts only after the
lanes have been quiet for 64 ``clk_core`` cycles (specification, section
Resets). After ``rst_pt_n`` the first word taken at ``pt_in`` reaches
``pt_out`` three ``clk_pt`` edges later.

The constraints hold each reset pin to every synchronizer within one period of
its fastest clock, 8.0 ns for ``rst_n`` and 10.0 ns for ``rst_pt_n``, with no
hold check. In mode shift both are held high and bounded to 20.0 ns.


Port budgets
============

Each input is driven by ``sg13g2_buf_4`` and each output drives 20 fF in both
modes. Budgets are external delays counted from the port reference of their
clock. Every minimum delay is 0 ns. The block therefore holds each output
until the reference register's clock arrival, and it needs each input to hold
until then as well. Slacks are from flat timing of run ``release``, read for the
worst port of each group.

.. list-table:: Mode func
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - Ports
     - Clock
     - Input
     - Output
     - Setup slack, slow
     - Hold slack, fast
   * - ``ev_valid[3:0]``
     - clk_core
     - 3.5
     -
     - +1.142
     - +0.284
   * - ``ev_data[103:0]``
     - clk_core
     - 3.5
     -
     - +1.187
     - +0.252
   * - ``ev_ready[3:0]``
     - clk_core
     -
     - 3.5
     - +2.656
     - +0.230
   * - ``phase_half``, ``phase_qtr``
     - clk_core
     -
     - 3.5
     - +2.043
     - +0.243
   * - ``host_ready``
     - clk_half
     - 6.9
     -
     - +4.004
     - +0.228
   * - ``host_valid``, ``host_data[63:0]``
     - clk_half
     -
     - 6.9
     - +6.952
     - +0.257
   * - ``shot_sync``
     - clk_qtr
     - 12.0
     -
     - +16.324
     - +0.290
   * - ``shot_fire``, ``shot_gate``, ``shot_group``, ``shot_frame``
     - clk_qtr
     -
     - 12.0
     - +17.566
     - +0.264
   * - ``pt_in[73:0]``
     - clk_pt
     - 5.0
     -
     - +3.573
     - +0.090
   * - ``pt_out[73:0]``
     - clk_pt
     -
     - 4.5
     - +3.329
     - +0.187
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - see below
     - 2.0
     - 2.0
     - +2.579
     - +0.217

In mode func the scan ports carry no data, and their short budgets keep them
constrained. ``scan_in[3]``, ``[7]``, ``[11]``, ``[15]`` and ``[18]`` count
from ``clk_half``, ``scan_in[19]`` and ``scan_out[19]`` from ``clk_pt``, and
the rest from ``clk_core``. ``scan_en`` and ``test_mode`` are static and held
low.

In mode shift every port has 12.0 ns in and out, 30% of the 40 ns shift
period. The ports of the pass-through and of chain 19 count from the shift
clock at ``clk_pt`` and all others from the shift clock at ``clk_core``.
``scan_en`` and ``test_mode`` are held high.

The least hold margin is at ``pt_in``. The event inputs and the top's own scan
inputs (``scan_in[19:16]``) reach their registers over long wires from the
north and south pins, so the layout's hold repair counts them 0.24 ns earlier
than the port reference (``flow/top/post_cts.tcl``,
``runs/top_event_hold.rst``). Every margin in the table assumes that the
chip's registers at the other end of the port are clocked at the port
reference, the mean arrival in the insertion delay table.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Resets
   * - func
     - ``clk_core`` with ``clk_half`` and ``clk_qtr`` from the divider,
       and ``clk_pt``
     - 0
     - 0
     - through the synchronizers
   * - shift
     - one 40 ns shift clock on ``clk_core`` and ``clk_pt``
     - 1
     - 1
     - pins held high

Every register is on a chain. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and its length is its number of flip-flops, since a lockup
latch adds no shift cycle.

.. list-table:: Chains of run ``release``
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Chains
     - Level
     - Flip-flops
     - Lockup latches
     - Registers, in shift order
   * - 4s, 4s+1, 4s+2
     - slice s (``u_slice0`` to ``u_slice3``)
     - 620 each
     - 0
     - the slice's ``clk_core`` registers
   * - 4s+3
     - slice s
     - 619
     - 1
     - the slice's ``clk_half`` registers, then ``clk_core``
   * - 16, 17
     - top
     - 600 each
     - 0
     - the top's ``clk_core`` registers
   * - 18
     - top
     - 839
     - 2
     - the top's ``clk_half``, ``clk_qtr`` and ``clk_core`` registers, in
       that order
   * - 19
     - top
     - 224
     - 0
     - the ``clk_pt`` registers (pass-through and its synchronizer)

A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from one
clock tree to the next, and no chain ends on a synchronizer's first stage. The
scan shift simulation of run ``release`` shifted every chain of the final
netlist from its ``scan_in`` to its ``scan_out`` with every bit right.


Memories
========

The wrappers in ``rtl/lib/`` tie every BIST input of the 18 SRAMs inactive
(``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs, and the
``B_BIST_*`` inputs of the 512x32 SRAMs, all to 0). The block therefore offers
no memory test. The SRAM arrays are not covered by scan, and no port of the
block reaches them other than through its normal function. A memory test of
the chip cannot cover them unless the block is changed.


Hand-off views
==============

``make handoff`` writes the views of the signed-off block into
``build/handoff/``. Each is made from a file or run that sign-off judged, as
the README and ``flow/handoff.mk`` describe.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Made from
   * - ``edh_top.gds``
     - The top's final GDS, with the slice and SRAM layouts that its flow
       merged in, copied once they match the slice's final GDS and the kit's
       SRAM files.
   * - ``edh_top.lef``
     - The final DEF, as an abstract with pins, supplies and obstructions.
   * - ``edh_top_slow.lib``, ``edh_top_typ.lib``, ``edh_top_fast.lib``
     - The final DEF and sign-off's parasitics of each corner, from the
       ``func`` constraints without driving cells and with the test pins free.
   * - ``edh_top_func.sdc``, ``edh_top_shift.sdc``
     - The constraints of each mode with every value resolved, port
       references included.
   * - ``edh_top.v``, ``edh_slice.v``
     - The final netlists of both sign-off runs, without supply connections.
   * - ``edh_top_CORNER.spef``, ``edh_slice_CORNER.spef``
     - Sign-off's extraction at the slow, typical and fast corners.
   * - ``manifest.txt``
     - Size and SHA-256 of each view, the commit, and each run's verdict.

``make handoff_check`` then holds the views to each other. It fails when a GDS
shape lies past the LEF's outline, when the LEF, a model and the netlist differ
in a signal pin, bus bit or direction, when ``VDD`` or ``VSS`` is missing from
TopMetal2, when a LEF pin rectangle has no GDS pin shape of the same box on
its layer or a pin has no GDS label inside its shapes, or when an SDC gives a
warning or an error when read and timed at each corner.


Not checked
===========

* The kit's extra DRC rules in the release runs, which sign-off leaves out of
  any release of over 10,000 cells. They passed in the record runs at the
  slice and on the release 1.1 top, and on the release 1.0 top in a run of
  their own (``runs/top_decks.rst``).
* Metal density, at both levels.
* Timing simulation of the netlists with delays.
* Scan capture. Only modes func and shift are timed, and the project generates
  no test patterns, so the fault coverage of the chains is not known.
* Memory test, since the SRAMs' BIST inputs are tied off.
* The connection of a chip grid to the TopMetal2 straps.
* The SPEF files against the netlists and the models against flat timing.
* Flat timing in mode shift, which reports skew only. The shift ports are
  timed against the top's own reference in its sign-off.
* Dynamic supply noise. The IR-drop analysis is static.
