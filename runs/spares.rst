Spare cells of release 1.2
==========================

Release 1.2 starts from base layers that hold spare cells, so that later
changes can be made in metal alone. The spares are added to the signed-off
final databases of release 1.0 (slice) and release 1.1 (top) as a placement
ECO. No start cell moves or changes size, and the spares take only sites that
held fill.

Clusters
--------

Every cluster holds 19 cells. The spare cells of one cluster lie within a
window of eight rows (30.24 um) in both directions.

================== ===== ==========================================================
cell               count use
================== ===== ==========================================================
sg13g2_sdfrbpq_1   2     the design's scan flop with asynchronous reset
sg13g2_nand2_1     2
sg13g2_nor2_1      1
sg13g2_a21oi_1     1
sg13g2_o21ai_1     1
sg13g2_a22oi_1     1
sg13g2_xor2_1      1
sg13g2_inv_1       2
sg13g2_mux2_1      1
sg13g2_buf_4       1     clock leaf (release 1.1 saw 188 ps of slew at the typical
                         corner on a flop 290 um from an sg13g2_buf_2 leaf, limit 150)
sg13g2_tielo       4     ties the inputs low
sg13g2_tiehi       1     holds the flops' RESET_B high
sg13g2_antennanp   1     open; a diode for a net of a later metal change
================== ===== ==========================================================

Every input of a spare is tied, the flops' D, SCD, SCE and CLK low and RESET_B
high, and every output is open. The spare flops are on no scan chain. Each tie
net has eight loads at most, the library's fanout limit:

========= ======== ===========================================================
net       driver   loads
========= ======== ===========================================================
lo_0      tielo_0  D, SCD, SCE and CLK of flop_0 and flop_1
lo_1      tielo_1  A and B of nand2_0, nand2_1, nor2_0 and xor2_0
lo_2      tielo_2  A1, A2 and B1 of a21oi_0 and o21ai_0, A of inv_0 and inv_1
lo_3      tielo_3  A1, A2, B1 and B2 of a22oi_0, A0, A1 and S of mux2_0, A of buf_0
hi_0      tiehi_0  RESET_B of flop_0 and flop_1
========= ======== ===========================================================

Instances are named ``spare_<cluster>_<kind>_<index>`` (``spare_3_flop_1``) and
nets ``spare_<cluster>_<net>`` (``spare_3_lo_2``). Every spare cell and tie net
is ``dont_touch``. The slice holds seven clusters (133 cells) and the top eight
(152 cells), about 1% of each level's placed cells.

Placement
---------

Clusters are kept out of the macros and their halos, the placement blockages,
the channels between macros less than 60 um apart, the top's fences
``pass_stage1`` to ``pass_stage3``, 20 um from the core edge beside the pins,
and 10 um from every core edge. The last margin keeps the slice's abstract LEF,
whose detail reaches 5 um into the block, as it was; the LEF of the spare slice
is identical to that of release 1.0.

The centres start from a k-means of the placed cells, each moved to the
nearest window with room for a whole cluster on fill sites. A local search over
such windows on a 40 um grid then moves a centre while that shortens the
longest Manhattan distance from a cell to its nearest cluster, or the mean
distance without lengthening the longest. Fill is removed only under the
spare cells, and the gaps are filled again after routing.

Distances are from each placed cell to the middle of the nearest cluster,
the largest and the mean.

====== ==================== ==================== ================
level  k-means alone (um)   as built (um)        windows searched
====== ==================== ==================== ================
slice  430.8 / 124.8        300.7 / 131.8        247
top    1,039.2 / 227.0      1,039.2 / 213.6      28
====== ==================== ==================== ================

Slice clusters as built:

======= ================ ============== ============ ==================
cluster middle (um)      size (um)      cells served farthest cell (um)
======= ================ ============== ============ ==================
0       1075.44, 84.00   28.32 x 30.24  1,603        231.3
1       279.12, 244.65   29.28 x 18.90  1,255        287.8
2       846.00, 318.36   30.24 x 30.24  2,212        293.2
3       486.48, 386.40   29.28 x 30.24  2,909        294.5
4       558.00, 526.26   29.28 x 30.24  1,847        279.8
5       965.52, 590.52   28.32 x 22.68  1,315        300.7
6       235.68, 749.28   24.00 x 30.24  2,261        273.7
======= ================ ============== ============ ==================

Top clusters as built:

======= ================ ============== ============ ==================
cluster middle (um)      size (um)      cells served farthest cell (um)
======= ================ ============== ============ ==================
0       1402.80, 926.10  30.24 x 30.24  1,809        305.4
1       1484.16, 929.88  27.84 x 30.24  1,041        231.5
2       942.48, 937.44   29.28 x 30.24  3,043        982.1
3       1508.88, 1009.26 29.28 x 30.24  1,408        197.8
4       955.68, 1011.15  26.88 x 26.46  1,554        982.1
5       1694.40, 1060.29 24.96 x 26.46  2,115        1,039.2
6       995.04, 1134.00  29.76 x 30.24  2,987        1,012.8
7       1581.12, 1149.12 28.80 x 30.24  2,159        361.1
======= ================ ============== ============ ==================

All top clusters lie between the two result banks (x 864.56 to 1,706.96 um),
outside the fence ``pass_stage2``. The rows under the banks are channels
between a bank and the slices below it (41 um), and the rows beyond them are
the fences ``pass_stage1`` and ``pass_stage3``, so 2,551 of the top's 16,116
cells (2,414 of them under the banks) can only be served from the middle. The
cells at the far ends of those rows set the largest distance. The middle is
also dense: of 2,100 windows of a cluster's size, 30 um apart along the spine
and 15 um apart across it, one held a whole cluster, since each needs two free runs of 16.8 um
for the flops. The windows with room that lie nearest the west rows are close
together, which is why clusters 2, 4 and 6 stand within 250 um of each other.

Results
-------

The spares were built with::

  make LEVEL=spares_slice spares parasitics abstract
  make LEVEL=spares_top spares

from the release databases, and signed off whole with ``--record``::

  signoff run signoff/edh_slice_spares.toml --record --out build/signoff_spares/edh_slice_spares
  signoff run signoff/edh_top_spares.toml --record --out build/signoff_spares/edh_top_spares

which gave::

  SIGNOFF PASS edh_slice_spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS edh_top_spares: 30 passed; not applicable: lock, rebuilt, faults, record

========================== ============== ============ ============ ============
figure                     slice 1.0      slice spares top 1.1      top spares
========================== ============== ============ ============ ============
setup, func, slow (ns)     0.2954         0.2954       0.1661       0.1661
hold, func, slow (ns)      0.2021         0.2021       0.2988       0.2988
setup, func, fast (ns)     2.3237         2.3236       2.6842       2.6842
hold, func, fast (ns)      0.0715         0.0717       0.0907       0.0907
setup, shift, slow (ns)    7.2897         7.2895       12.9894      12.9894
hold, shift, fast (ns)     0.0715         0.0717       0.0907       0.0907
placed cells               13,402         13,535       16,116       16,268
cell area (um2)            258,316        260,259      271,841      274,061
wire length (um)           703,520        705,016      1,689,829    1,691,630
router violations          0              0            0            0
========================== ============== ============ ============ ============

The ``[frozen]`` figures against the start DEF:

============== ===== =====
figure         slice top
============== ===== =====
cells_added    126   144
cells_removed  0     0
cells_moved    0     0
cells_resized  0     0
nets_rerouted  68    74
============== ===== =====

The check counts only cells with a netlist entry, so the open diodes (one a
cluster) and the fill are not added or removed cells. Of the rerouted nets, 35
and 40 are the tie nets; the router moved the wires of 33 and 34 neighbours.
The clock tree check lists the spare flops as new sinks, and
``frozen.except`` names them (``spare_*_flop_*``) for that reason alone.
Slack changed by 0.2 ps at most. The slice's sign-off also ran the kit's extra
DRC rules (862 rules), which a release run of the slice leaves out.

Cost
----

========================================= ============ ============
figure                                    slice        top
========================================= ============ ============
spare area (um2)                          1,943.22     2,220.83
leakage at the slow corner (nW)           93.8         107.2
tie wire length (um)                      1,488.0      1,813.5
fill cells removed / placed back          210 / 55     229 / 54
========================================= ============ ============

Leakage is the sum of ``cell_leakage_power`` of the spare cells in
``sg13g2_stdcell_slow_1p08V_125C.lib`` of the platform, 13.40 nW a cluster (the
kit's copy of the file gives the same values). Fill comes back in larger cells,
hence fewer of them.

Project checks
--------------

================================ ============================================
check                            result
================================ ============================================
``make spares_check``            pass at both levels; the placed database of
                                 each, whose tie nets are not routed, fails it
``make equivalence``             equal to the RTL at both levels (the top
                                 against the patched RTL of release 1.1)
``make four_state``              pass at both levels
``make scan_shift``              fails: 14 scan flops on no chain in the
                                 slice and 16 at the top, the first
                                 ``spare_0_flop_0``
================================ ============================================

The scan shift check still takes every scan flop for a chain member, so it
fails on the spare flops until it accepts the prefix ``spare_``. The four
chains of the slice and the twenty of the top shift as before.

Run times on six cores: the slice's spares 20 s, its extraction and views 27 s,
its sign-off 529 s; the top's spares 76 s and its sign-off 790 s.

Open
----

* The largest distance at the top of release 1.2, 1,039 um, is set by the
  rows under the banks and in the end fences, where no cluster may go there.
  Release 1.3 places clusters under the banks (below).
* The lock check was not applicable in these runs, which had no lock file to
  compare with.
* The scan shift check failed on the spare flops in these first runs, before
  it accepted the ``spare_`` flops in their base state; every later run of
  release 1.2 passed it, and from release 1.3 the base state covers D, scan
  input and reset as well.
* Metal density is not checked at either level.

Release 1.3
-----------

Release 1.3 places the same clusters with the design, fixed before global
placement (specification, Spare cells designed in), in run ``record_1.3``
(``make LEVEL=power_slice`` and ``make LEVEL=power_top``; ``make
power_spares`` measures them on the final database). The rows under the
result banks take clusters of four rows by 60 um.

====================================== ================ ================
figure                                 slice            top
====================================== ================ ================
clusters (cells)                       7 (133)          9 (171)
logic cells outside the fences         12,342           12,357
largest distance to a cluster          298.80 um        271.65 um
mean distance                          134.36 um        120.32 um
cells in the pass-through fences       none             245, up to 527.70 um
====================================== ================ ================

At the top four clusters sit under the banks (at y = 867.51 um) and five in
the middle of the spine, so the ends of the spine, 1,039 um from a cluster in
release 1.2, now lie within 272 um. The pass-through's stages in the fences
are the only cells farther away. ``make power_spares_bad`` runs the same check
on the placed database, whose tie nets are not routed yet, and it fails there.
The scan shift check's spare rule now requires a tie-low cell on CLK, SCE, D
and SCD and a tie-high cell on RESET_B, and ``make scan_shift_bad`` adds two
bad cases (a spare flop's D on a logic net, and its reset on the reset tree),
which fail at both levels.
