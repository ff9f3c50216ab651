Hand-off views, first run
=========================

The views were made with ``make handoff`` and ``make handoff_check_bad``
from a checkout of commit ``8f49160`` after its ``make signoff`` (both levels
``SIGNOFF PASS``, signoff 1.6d), with ``HANDOFF_ROOT`` set to that checkout.
``make handoff`` took 47 s on two cores and ``make handoff_check_bad`` 2
minutes. The manifest found every source file as sign-off had read it.

Views
-----

========================= =========== ========================================
file                      bytes       note
========================= =========== ========================================
``edh_top.gds``           38,653,592  the top's final GDS, unchanged
``edh_top.lef``           276,675     379 signal pins, ``VDD`` and ``VSS``
``edh_top_slow.lib``      1,203,447
``edh_top_typ.lib``       1,219,405
``edh_top_fast.lib``      1,232,766
``edh_top_func.sdc``      166,156     1,168 lines
``edh_top_shift.sdc``     166,265     1,159 lines
``edh_top.v``             1,956,327
``edh_slice.v``           1,857,805
``edh_top_*.spef``        17,619,702  typical 17,619,699
``edh_slice_*.spef``      14,276,319  typical 14,276,316
========================= =========== ========================================

The top's GDS already holds the slice and SRAM layouts, which its flow merged.
The cells of the slice and of both SRAMs in it equal the slice's final GDS
and the kit's SRAM files. The SRAM cells that both SRAM files share
(``RSC_IHPSG13_*``) are held once with the shapes of both files, so their
labels appear twice, differing only in alignment. The comparison therefore
counts equal shapes once and labels by string and place.

The fast model keeps the fast delays. The clock to ``host_valid`` starts at
1.59 ns in ``edh_top_fast.lib``, 2.47 ns in the typical one and 4.01 ns in the
slow one.

Constraints
-----------

Apart from the reference pins and ``set_units``, each hand-off SDC has the
same lines as the constraints that sign-off recorded for its mode at each of
the three corners (``timing/MODE/CORNER/effective.sdc``), once ``set_load`` is
read in pF there too. Sign-off took another reference register at each corner. The registers
taken with all three corners loaded lie close to each corner's mean arrival::

  reference clk_qtr slow u_shot_sequencer.queue_write_pointer[2]$_DFFE_PP0P_/CLK arrival 3.3842 mean 3.3882 gap -0.0039 ns
  reference clk_pt fast u_pass_through.stage1[34]$_DFF_PP0_/CLK arrival 0.6028 mean 0.5984 gap +0.0044 ns

These are the largest gaps of the 18 clock and corner pairs, so no port
budget moves by more than 4.4 ps against sign-off's.

Check
-----

::

  pins: edh_top.lef has 379 signal pins and supplies VDD VSS
  pins: edh_top_slow.lib has 379 signal pins
  pins: module edh_top of edh_top.v has 379 signal pins
  layout: edh_top holds 56 of the netlist's 56 masters
  outline: edh_top 0.000 0.000 2569.440 2096.760 um, 40 layers, 0 reach past it
  sdc: 2 files, 3 corners, 2 readers
  views: PASS

Each broken copy failed the check with exit 1 on its own fault alone:

======== ======================================================================
fault    first line
======== ======================================================================
pin      ``pins: FAIL edh_top_slow.lib lacks 1 of the LEF's pins: host_valid_renamed``
outline  ``outline: FAIL Metal5 67/0: 1 shapes past the outline by up to 0.300 um, within 1303.580 -0.300 1303.780 0.000``
sdc      ``sdc: FAIL edh_top_func.sdc at slow in sta: Warning 366: edh_top_func.sdc line 571, port 'host_valid_renamed' not found.``
======== ======================================================================

The renamed pin failed in all three models and in the netlist, and the renamed
port in all six sessions of the ``func`` SDC.

The slice's own outline
-----------------------

At the top no shape reaches past the die. The slice's final GDS, held against
its own LEF by ``tests/check_outline.py``, has shapes past the slice's outline
on 17 layers, by up to 0.63 um (TopMetal1 at the top and bottom edges), 0.39 um
(NWell at the left and right edges) and 0.31 um (Metal5). The slices stand
10 um inside the top's die, so the top's check does not see them.

Not checked
-----------

The LEF's pin shapes are not compared with the GDS, and the SPEF files are not
read against the netlists. The models are not compared with flat timing. The
whole of ``make signoff`` was not run with the new step at its end, only the
three targets on the finished build.

Release run
-----------

In run ``release`` (``make signoff`` of commit ``55fe01d``) ``make handoff``
ran at the end of the whole sign-off, and the views check passed::

  pins: edh_top.lef has 379 signal pins and supplies VDD VSS
  layout: edh_top holds 55 of the netlist's 55 masters
  outline: edh_top 0.000 0.000 2571.360 2092.560 um, 40 layers, 0 reach past it
  sdc: 2 files, 3 corners, 2 readers
  views: PASS

========================= =========== ========================================
file                      bytes       note
========================= =========== ========================================
``edh_top.gds``           39,092,628  the top's final GDS, unchanged
``edh_top.lef``           275,543     379 signal pins, ``VDD`` and ``VSS``
``edh_top_slow.lib``      1,208,513
``edh_top_typ.lib``       1,219,171
``edh_top_fast.lib``      1,235,280
``edh_top_func.sdc``      165,650
``edh_top_shift.sdc``     166,265
``edh_top.v``             1,966,276
``edh_slice.v``           1,848,908
``edh_top_*.spef``        18,495,232  typical 18,495,229
``edh_slice_*.spef``      14,109,516  typical 14,109,513
``manifest.txt``          3,177
========================= =========== ========================================

The manifest marks the tree as modified, because the run itself rewrites
``runs/deliverables.rst``. The slice's own GDS now passes
``tests/check_outline.py`` as well (``slice_outline.rst``).
