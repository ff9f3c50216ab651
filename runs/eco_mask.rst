Hot-pixel mask ECO
==================

The hot-pixel mask of release 1.1 (specification, Event path, Hot-pixel mask)
was built as a functional ECO on the routed release top with ``make eco``, from
the RTL patch of the mask alone. The slices, the clock tree and every start cell
stay where they were. From the patched sources to the GDS the run took 22 s on
four cores, and sign-off's size, placement, routing, slack, frozen, electrical,
bench and goals checks passed on it.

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
setup slack, slow (ns)     1.061              0.109
hold slack, slow (ns)      0.345              0.348
setup slack, fast (ns)     2.852              2.657
hold slack, fast (ns)      0.090              0.092
cells added                -                  771
cells removed              -                  51
cells resized, moved       -                  0, 0
nets rerouted              -                  1,250
router violations          0                  0
longest top scan chain     839                839
scan chain 17              600                696
========================== ================== ==================

The new flops run on clk_core and joined chain 17, the shorter of the two
chains of clk_core alone, between two of its registers, with no lockup latch.
Chain 19 is shorter but holds the clk_pt registers alone, as the shift mode
requires. The equivalence check proved the ECO's final netlist equal to the
patched RTL in 8 s. An earlier layout of the same edit was found not equal to
the release RTL, and two runs of ``make eco`` wrote the same database, DEF and
netlist. On that earlier layout ``make scan_shift`` shifted every chain clean,
chain 17 with 696 flops, and ``make four_state`` and ``make check_outline``
passed.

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
fanout limit of 8, which sign-off's electrical check fails. A new flop now joins
the nearest leaf with fewer sinks than the flow's cluster size of 8 and stands
beside it, and no leaf is over.

Open
----

* Only the size, placement, routing, slack, frozen, electrical, bench and
  goals checks of sign-off were run on the ECO layout. DRC, LVS, antennas,
  crossings and the gate-level simulation were not.
* The ECO's own report reads -0.012 ns of hold at the fast corner, at
  ``g_lane[0].u_lane.head_data[11]``, a 1.0 endpoint that repair now leaves
  alone (the start layout reads -0.008 ns there with the same constraints and
  parasitics). Sign-off reads 0.092 ns on the whole layout.
* The worst setup path runs from ``ev_data[67]`` through 1.0's hold buffer
  and six comparator gates into ``g_lane[2].u_lane.head_kind[4]``, with
  0.109 ns left against 1.061 ns at release 1.0. Placing the comparators by
  the lane heads was not tried.
* The quiet count is still copied. Its new cone reaches ``ev_data[52]`` as
  well, and no formal proof that both cones agree was run.
* ``make scan_shift``, ``make four_state``, ``make check_outline`` and the
  repeat of ``make eco`` were not run again after repair was confined.
* The router rerouted 1,250 nets by sign-off's count, of which the ECO itself
  changed 970 (771 of them new); the rest are neighbours that made way.
