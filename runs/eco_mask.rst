Hot-pixel mask ECO
==================

The hot-pixel mask of release 1.1 (specification, Event path, Hot-pixel mask)
was built as a functional ECO on the routed release top with ``make eco``, from
the RTL patch of the mask alone. The slices, the clock tree and every start cell
stay where they were. From the patched sources to the GDS the run took 22 s on
four cores, and sign-off's routing, slack and frozen checks passed on it, as did
its electrical check.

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
setup slack, slow (ns)     1.061              0.088
hold slack, slow (ns)      0.345              0.350
setup slack, fast (ns)     2.852              2.653
hold slack, fast (ns)      0.090              0.102
cells added                -                  943
cells removed              -                  51
cells resized, moved       -                  0, 0
nets rerouted              -                  1,767
router violations          0                  0
longest top scan chain     839                839
scan chain 17              600                696
========================== ================== ==================

The new flops run on clk_core and joined chain 17, the shorter of the two
chains of clk_core alone, between two of its registers, with no lockup latch.
Chain 19 is shorter but holds the clk_pt registers alone, as the shift mode
requires. The equivalence check proved the ECO's final netlist equal to the
patched RTL in 9 s, and found it not equal to the release RTL. Two runs of
``make eco`` from the same patch wrote the same database, DEF and netlist.
``make scan_shift`` shifted every chain clean, chain 17 with 696 flops, and
``make four_state`` and ``make check_outline`` passed on the ECO layout.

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

* Only the routing, slack, frozen and electrical checks of sign-off were run
  on the ECO layout. DRC, LVS, antennas, crossings, the bench and the gate-level
  simulation were not.
* The model and bench patches of the mask were not part of these runs.
* Hold repair left 0.096 ns at the fast corner against its margin of 0.1 ns.
  Sign-off reads 0.102 ns.
* The router rerouted 1,767 nets by sign-off's count, of which the ECO itself
  changed 1,294 (943 of them new); the rest are neighbours that made way.
