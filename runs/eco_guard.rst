Gate guard ECO
==============

The gate guard of release 1.2 (specification, Frame sequence and throughput,
Gate guard) was made with ``make LEVEL=guard guard`` as a metal-only change of
the spare top, from the RTL patch of the guard. Every cell of the spare top
stays where it is, with its size, and fill stays. From the patched sources to
the GDS the run takes about 15 s on four or six cores, and the routed
database is the same with either. The figures below are from run
``record_1.2``, the whole sign-off of the guard top with ``--record``
(``SIGNOFF PASS edh_top_guard: 31 passed``), and the project checks on its
layout in the same build. Run ``release_1.2``, the
``make signoff --release`` of commit ``5a26ccb`` on a clean checkout, gave
``SIGNOFF PASS`` for all six configurations (``edh_top_guard``: 32 checks,
its recorded figures among them), every project script passed and the views
of releases 1.1 and 1.2 passed their check, in 84 minutes (84 min 20 s) on six cores.

Patch
-----

The patched top synthesizes to 12,954 cells against 12,902, with two new
registers, ``u_config.gate_guard`` and ``u_config.guard_enable``. Synthesis
rebuilds much of the netlist whenever the logic changes, and the cone
comparison of release 1.1 would copy 128 gates for the three sinks that the
guard touches (106 for ``shot_gate`` alone). The patch script
(``flow/guard/patch_spares.py``) reads the spare top's own netlist instead and
stops each cone at every net whose function and support equal those of a
present net or its complement. On uniform random patterns the new
``shot_gate`` input agreed with the old one, since a 12-bit compare almost
never fires, so a third of the patterns are biased towards 0 and a third
towards 1, and a sink whose cone reaches a new register counts as changed
whatever its value. The result is 17 gates in the spare types (6 NOR2, 5
inverters, 3 NAND2 and one each of A21OI, O21AI and A22OI), 9 of them for
``shot_gate`` and 8 for the two registers' next state.

Spares used
-----------

Each gate took the nearest free spare of its type or of a type that gives its
function with inputs joined. Distances are from the spare to the mean of the
drivers and sinks that it connects (``guard_report.txt``).

==================== ====================== ================ =========
patch node           function               spare            distance
==================== ====================== ================ =========
``gate_guard``       register               spare_0_flop_1   216.7 um
``guard_enable``     register               spare_2_flop_0   128.4 um
guard_net_0 to 8     ``shot_gate`` input    clusters 2 and 4 36 to 224 um
guard_net_9 to 15    address 6 write        clusters 0, 3, 6 217 to 288 um
guard_net_16, 17     working copy load      clusters 0, 2    202 to 248 um
==================== ====================== ================ =========

Eight of the 17 gates took a spare of another type: NOR2 as an A21OI or
A22OI with joined inputs, A21OI as an A22OI, inverters as NAND2 and NAND2 as
an O21AI. Both
flip-flops hang on present clk_core leaves that had room
(``clkbuf_leaf_203__00406_`` 70.6 um away and ``clkbuf_leaf_14__00406_``
20.8 um away), so no spare ``buf_4`` became a leaf and no new leaf's slew
arises. They take the reset and scan enable of the nearest register of their
clock whose nets were below the fanout limit, and enter chain 17 ahead of
``g_fifo[3].u_fifo.count[3]``, which goes from 696 to 698 flip-flops.

Nets
----

The route step rerouted the 56 nets whose pins changed (19 of them new), with
no router violation and no antenna violation, so no spare diode was used. The
router also moved the wires of 17 neighbouring nets. ``layer_report.py``
compares the two DEFs.

============ ================ ===================== ====================
layer        nets with new    their length, before  neighbours moved
             pins             and after (um)
============ ================ ===================== ====================
Metal2       55               622 to 750            8
Metal3       54               971 to 2,116          7
Metal4       35               820 to 2,361          8
Metal5       21               483 to 3,769          4
============ ================ ===================== ====================

Sign-off
--------

``signoff/edh_top_guard.toml`` holds the top's locked limits, the patched RTL
and bench as its design, and a ``[frozen]`` table on the spare top that keeps
ports, pins, pin order, outline, placement, base layers and clock tree. The
only exceptions are the two spare flip-flops, which become sinks of the
clk_core tree. All 8 items passed.

========================== ================== ==================
sign-off figure            spare top          guard top
========================== ================== ==================
setup slack, slow (ns)     0.166              0.166
hold slack, slow (ns)      0.299              0.299
setup slack, fast (ns)     2.684              2.684
hold slack, fast (ns)      0.091              0.089
cells added, removed       -                  0, 0
cells moved, resized       -                  0, 0
nets rerouted              -                  73
placed cells               16,268             16,268
power (mW)                 184.93             184.95
static IR drop             0.163%             0.163%
========================== ================== ==================

The worst setup path is still the event input of release 1.1. In flat timing
the guard's own crossing, clk_core to clk_qtr, lost 0.115 ns of setup at the
slow corner (3.038 to 2.923 ns) and gained 0.064 ns of hold at the fast one.
The project checks passed on the guard top: equivalence with the patched RTL
(9 s), scan shift at the new chain lengths, four-state, current density
(Metal1 19.1% of its limit), outline, flat timing and clock report, and the
stricter antenna deck (worst ratio 199.8, as in release 1.1).

Stops of the edit
-----------------

Three stops of the edit step had not fired on the spare top, so each was
run on a broken copy of it with ``make LEVEL=guard guard_edit_bad``. The
script ``tests/break_guard_start.tcl`` writes the copy, and the guard's own
rules then work out the patch from its netlist and run the edit on it, in a
build folder of its own. The target passes only if that patch equals the one
of the unbroken spare top, the edit exits non-zero, and its log holds the
expected message with the names of the copy. Extra loads are
``sg13g2_buf_1`` cells with their outputs open, which change no function.
The leaf that the first two copies break is that of ``gate_guard``'s
partner in the edit of the unbroken spare top.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Copy
     - Change
     - Message of the edit
   * - ``inverting_leaf``
     - ``clkbuf_leaf_203__00406_`` filled from 4 loads to 8 and made an
       ``sg13g2_inv_4`` behind a second inverter, so its flip-flops keep
       their edge
     - ``the leaf clkbuf_leaf_203__00406_ of g_fifo\[3\].u_fifo.count\[3\]$_DFF_PP0_
       inverts, so a buffer on its input would clock on the other edge``
   * - ``full_branch``
     - the same leaf filled from 4 loads to 8
     - ``the branch net clknet_9_30__f__00406_ of clkbuf_leaf_203__00406_
       has no room for a new leaf``
   * - ``full_nets``
     - the eight present nets that ``guard_net_16`` may read at ``A2``
       filled to 8 loads (33 added)
     - ``every net of _00470_ _09412_ _09426_ _09432_ _09553_ _09554_
       _09577_ _09578_ has the library's fanout already``

The branch net ``clknet_9_30__f__00406_`` already has eight loads in the
spare top, so the second copy needs only the full leaf. Had that leaf been
full there, the edit of the guard would have ended at this stop. On one
core the target took 19 s on a fresh guard folder, of which 5 s were the
patch and edit of the unbroken spare top, so the sign-off target runs it
with the guard's project checks. The same rules with the folder moved and
the unbroken spare top as start passed the edit with the same patch. Both
inverters of the first copy stand on the leaf's site, which only the edit's
placement check would see, and the stop comes before it.

On the way
----------

The first sign-off (``guard_1``) failed the fanout limit: the scan enable
taken from the nearest partner register was driven by a buffer that already
had eight loads, and the new flip-flop made nine. The edit step now takes the
nearest partner whose reset and scan enable nets have room, and any present
net that a spare gate reads must have room too. Before that, the edit stopped
on the spare top's tie nets, which are ``dont_touch``. Each is now opened for
the one pin that leaves it and closed again.

The guard was first synthesized against the spare slice's views. Their tables
differ from release 1.0's in the last digits, and that alone moved 17 cells
of the top's netlist, so synthesis reads the views that synthesized release
1.1 and the netlist differs from it only where the RTL does.

Not checked: the clock slew of a new ``buf_4`` leaf, since none was needed,
and metal density.
