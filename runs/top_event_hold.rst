Event port hold at the top
==========================

Flat timing of the first signed-off layout (commit ``8f49160``) gave +0.0003 ns of hold at the fast corner
from ``ev_data`` into a lane head register, where the top's sign-off gave
+0.075 ns on the same path. Both sessions read the same netlist, parasitics and
constraints. The difference lies in the port reference. The minimum input
delay of 0 ns counts from the register nearest the mean clk_core arrival, and
the flat session takes that mean over all 11,485 registers, the slices' 9,684
among them, while the top's sign-off sees the slices as timing views and takes
it over the top's 1,801 registers. The tree leaves the top's registers later
than those of the slices. The measurements were taken on a rebuild of the
commit ``8f49160``, whose slack figures equal those of its sign-off.

======================================= ================== =================
fast corner, mode func                  top's sign-off     flat
======================================= ================== =================
mean clk_core arrival (ns)              1.328              1.250
reference register                      ``g_lane[1]``      ``u_slice3``
                                        lane head          divider register
reference early arrival (ns)            1.2616             1.1878
data arrival at the head register (ns)  1.4329             1.3579
capture clock arrival (ns)              1.4008             1.4004
hold slack (ns)                         +0.0752            +0.0003
======================================= ================== =================

At the slow corner the means are 3.295 ns and 3.105 ns. The chip balances its
tree to the whole block, so the flat reference applies (specification, Clocks,
Port reference).

Repair
------

Hold repair after the clock tree (``flow/top/post_cts.tcl``) lowers the minimum
input delay of ``ev_valid`` and ``ev_data`` by a flow-only margin. Sign-off's
constraints are unchanged. A first margin of 0.075 ns, the difference of the
references, raised the flat figure to only +0.0215 ns. The event ports reach
their input buffers over about 900 um of Metal2 to Metal4, and on these nets the
placement estimate that hold repair reads gave 0.05 to 0.16 ns more delay than
sign-off's extraction over the 116 event endpoints, so repair saw these paths
as met. The margin is now 0.24 ns, the reference difference and the largest
estimate gap together.

The top was rebuilt from synthesis on the slice of commit ``8f49160`` (its
views and final layout copied from the rebuild), its sign-off timing run with
``--only parasitics,slack`` and then also placement, routing, antenna,
electrical and clocks, and flat timing run on that sign-off folder with the
slice's own sign-off folder.

=============================================== ========= ========== ==========
figure                                          8f49160   margin     margin
                                                          0.075 ns   0.24 ns
=============================================== ========= ========== ==========
flat hold, event ports, fast (ns)               +0.0003   +0.0215    +0.1656
flat hold, event ports, slow (ns)               +0.1253   +0.1528    +0.4968
top sign-off hold, event ports, fast (ns)       +0.0752   +0.0937    +0.2349
top sign-off hold, worst, func (ns)             +0.0752   +0.0937    +0.0997
top sign-off hold, worst, shift (ns)            +0.0764   +0.0947    +0.0941
top sign-off setup, slow (ns)                   +1.3199   +1.7392    +1.3331
hold buffers, after the tree                    328       325        423
hold buffers, after global routing              67        76         81
standard-cell area (um2)                        260,737   -          262,453
wire length (um)                                1,552,859 -          1,515,981
=============================================== ========= ========== ==========

The worst event paths are now ``ev_valid[0]`` into ``g_lane[0]``'s
``head_kind[3]`` flat and the same path in the top's sign-off. The worst hold in
the func mode of the top's sign-off is ``pt_in[40]`` (+0.0997 ns), and that of
flat timing at the fast corner is the slice's own SRAM address path
(+0.0607 ns), which the slice's sign-off reports alike. The clock report found
nothing over its limits. Equivalence of the final netlist with the RTL holds.

Not checked
-----------

The whole sign-off of the top was not run, so DRC, LVS, power, IR drop, the
bench and the record check are open. The wire length fell by 2.4%, more than
the record check allows, so ``runs/signoff.csv`` needs a new record at the next
release run. The slice was not rebuilt. The shift mode of flat timing reports
skew only.

Run ``release`` (commit ``55fe01d``) applies the same allowance to the top's
own scan inputs as well, and its whole sign-off passed at both levels with a
renewed record. There the flat hold from the event ports is +0.252 ns at the
fast corner, and the least port hold is +0.090 ns on ``pt_in``.
