Hot-pixel mask ECO
==================

The hot-pixel mask of release 1.1 (specification, Event path, Hot-pixel mask)
was built as a functional ECO on the routed release top with ``make eco``, from
the RTL patch of the mask. The slices, the clock tree and every start cell
stay where they were. From the patched sources to the GDS the run takes about
15 s on six cores. The figures below are from run ``record_1.1``, the
``make signoff --record`` of commit ``87e08cb``, in which all three sign-off
configurations passed whole (``SIGNOFF PASS edh_top_mask: 30 passed``) and
every project script passed on the ECO layout. Run ``release_1.1``, the
``make signoff --release`` of commit ``fc28631`` on a clean checkout, gave
``SIGNOFF PASS`` for ``edh_slice`` (30 checks), ``edh_top`` (31) and
``edh_top_mask`` (32), every project script passed and both releases' views
passed their check, in 30 min 25 s on six cores. Its sign-off figures equal
those below, it regenerated the deliverable table unchanged, and both
manifests record a clean tree.

The patched top synthesizes to 12,902 cells against 12,274. Comparing the fan-in
cones of the two netlists register by register found 23 registers whose next
state changes (the route bits of the four lane heads and the seven bits of the
quiet count) and 96 new ones (``mask0`` to ``mask3`` and the working copy), and
620 gates were copied for them. The quiet count agrees with the release on
every random pattern, but its new cone reaches one more event input bit
(``ev_data[52]``), and a cone that reaches other inputs counts as changed.

========================== ================== ==================
sign-off figure            release 1.0        ECO
========================== ================== ==================
setup slack, slow (ns)     1.061              0.166
hold slack, slow (ns)      0.345              0.299
setup slack, fast (ns)     2.852              2.684
hold slack, fast (ns)      0.090              0.091
cells added                -                  768
cells removed              -                  51
cells resized, moved       -                  0, 0
nets rerouted              -                  1,200
placed cells               15,398             16,116
clock slew, typical (ps)   118.7              118.7
power (mW)                 184.06             184.93
router violations          0                  0
longest top scan chain     839                839
scan chain 17              600                696
========================== ================== ==================

The 768 added cells are the 620 copied gates, the 96 new flops, 12 clock leaf
buffers and 40 repair cells, against a budget of 942 (1.5 times the 628 cells
that synthesis adds). The frozen check found no change of ports, pins, pin
order, outline, placement or clock tree beyond the 51 removed cells, the 96
new flops and the 12 leaf buffers that its exceptions name. The kit's extra
DRC rules ran in this configuration and passed in 574 s, and the stricter
antenna deck across the slices' edges (``runs/top_decks.rst``) found no ratio
over 199.8.

The new flops run on clk_core and joined chain 17, the shorter of the two
chains of clk_core alone, between two of its registers, with no lockup latch.
Chain 19 is shorter but holds the clk_pt registers alone, as the shift mode
requires. In run ``record_1.1`` the equivalence check proved the ECO's final
netlist equal to the patched RTL, sign-off's rtl check proved all 2,361
registers without random cycles, ``make scan_shift`` shifted every chain clean
(chain 17 with 696 flops), and ``make four_state``, ``current_density`` and
``check_outline`` passed. An earlier layout of the same edit was found not
equal to the release RTL, and two runs of ``make eco`` wrote the same
database, DEF and netlist.

Cell budget
-----------

Sign-off allows the ECO 1.5 times the cells that synthesis adds, 942 for the
628 of the mask. The first layout placed 943, 716 from the edit and 227 from
repair, and the goal failed by one cell. Much of that repair worked on release
1.0 logic that the patch leaves as it is:

.. code-block:: text

   [INFO RSZ-0038] Inserted 59 buffers in 57 nets.
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.

Against the flow's 20% slew and load margins and its 0.1 ns hold margin,
repair buffered 1.0 nets and padded 1.0 endpoints (``head_data`` and the
``pt_in`` paths into ``u_pass_through``) that sign-off had passed on its own
parasitics, at 0.090 ns or more. With only the unchanged nets held, hold
repair still padded ``head_data`` and ``ev_ready`` through the event input
nets that the comparators now share. Repair is now confined to the
changed logic. Every net of the start layout whose pins the edit left as they
were is marked untouchable for the repair step, so 915 of 16,506 nets are open
to repair. Hold repair sees only the endpoints of the 120 registers that are
new or have an input on a new net (the 96 mask registers, the 23 rewired lane
and quiet-count registers, and the register after the new flops in chain 17),
and the other 9,825 endpoints are taken out of its checks for that step alone.
The hold allowance of the event and scan inputs in the release constraints
still applies.

================================= ============ ============
repair                            before       after
================================= ============ ============
nets buffered by repair_design    57           43
hold endpoints under the margin   82           4
cells added by repair             227          55
cells added in all                943          771
cells_added_over_budget           +1           -171
setup slack, slow (ns)            0.088        0.109
hold slack, fast (ns)             0.102        0.092
================================= ============ ============

The 45 buffers of repair_design now sit on 43 changed nets over the fanout
limit. Each of the 10 hold buffers was traced to its endpoints, which are
``head_kind`` bits of the lane heads and one bit of the quiet count.

Setup on the event inputs
-------------------------

The new paths run from ``ev_data`` and ``ev_valid`` through the mask comparators
into the lane heads, within the 4.5 ns that the input budget leaves. Placed all
at once by the legalizer, the copied gates of one path lay up to 250 um apart,
because on a routed layout the legalizer keeps new cells off the sites under
routed wires and the rows around the lanes are crowded. Setup was -1.94 ns, and
-1.25 ns after repair. Each gate now takes the free sites nearest the mean of
its placed neighbours, one after the other from the cells next to present ones,
and the router makes way for them.

The figures of the ECO's own report are read on sign-off's parasitics of the
start layout, with the placement estimate for the nets that changed before
routing and the flow's extraction after it.

============================================ ===================
ECO placement and repair                     slow setup (ns)
============================================ ===================
legalizer, registers by their drivers        -0.713
own sites                                    0.061
same, routed                                 0.041
same, sign-off                               -0.186
repair margin 0.3 ns, sign-off               0.097
new flops on leaves with room, sign-off      0.088
repair of the changed logic only, sign-off   0.109
============================================ ===================

Sign-off read these paths 0.23 ns worse than the ECO's own routed figure, so
setup repair keeps 0.3 ns in hand. The legalizer
also took repair's own buffers and resized gates up to 320 um away, which cost
0.5 ns, so they take free sites the same way.

Clock leaves
------------

Each new flop first joined the clock leaf of its nearest register of the same
clock and reset. Three leaves then carried 24 to 55 sinks against the kit's
fanout limit of 8, which sign-off's electrical check fails. Joining only leaves
with room below 8 passed that check, but the whole sign-off run of the record
failed on clock slew at the typical corner, which the ECO's own timing does
not read:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 187.91 ps (at most 150), u_config.mask_pixel[16]$_DFFE_PP0P_/CLK; 35 of 2361 pins over

The leaves beside the configuration unit are ``sg13g2_buf_2`` cells, and the
crowded rows had put some new flops up to 290 um from the leaf that clocked
them. Two new flops a leaf at most still left 8 pins at 179 ps. The new flops
now stand by their own logic and get leaf buffers of their own: in groups of
eight in serpentine order, each group is driven by an ``sg13g2_buf_4`` on the
input net of the nearest present leaf whose net has room below the fanout
limit. Copies of the neighbouring leaf on its own input net, tried first, put
twelve leaves on one net (fanout 19) and left one spread group at 161 ps.

=============================================== ========== ======= =========
new flops on the clock tree                     worst slew fanout  setup
                                                typ (ps)   over 8  slow (ns)
=============================================== ========== ======= =========
nearest present leaf with room                  187.9      0       0.109
the same, two new flops a leaf at most          178.7      0       0.126
own leaves, copies of the neighbouring leaf     160.7      1 (19)  0.128
own ``sg13g2_buf_4`` leaves on nets with room   within 150 0       0.166
=============================================== ========== ======= =========

The twelve leaf buffers are new cells of the clock tree, so the frozen
table's exceptions name them (``eco_clock_leaf_*``) beside the new flops.

Open
----

* The new input paths leave 0.166 ns of setup at the slow corner against
  1.061 ns at release 1.0. The worst runs from ``ev_data[93]`` through the
  comparators into a lane head's route bit. The comparators tap the event
  inputs behind the hold buffers that release 1.0 put on them, and placing
  them by the lane heads or ahead of those buffers was not tried.
* The quiet count is still copied. Its new cone reaches ``ev_data[52]`` as
  well, and no formal proof that both cones agree was run.
* Skew of clk_core across the block rose from 0.302 to 0.473 ns (slow corner,
  flat), to the new leaves beside the configuration unit, within the limit of
  0.8 ns.
* The ECO's own report reads -0.012 ns of hold at the fast corner, at
  ``g_lane[0].u_lane.head_data[11]``, a 1.0 endpoint that repair leaves alone
  (the start layout reads -0.008 ns there with the same constraints and
  parasitics). Sign-off reads 0.091 ns on the whole layout.
* The router rerouted 1,200 nets by sign-off's count, of which the ECO itself
  changed 887 (768 of them new); the rest are neighbours that made way.
