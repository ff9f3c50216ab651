Layouts of release 1.4
======================

Release 1.4 keeps six bins a pixel, so the pixel word of 91 used bits fits in
three 512x32 SRAMs and each slice loses its fourth SRAM. Both levels are laid
out again on outlines of their own, with the macro, pin and grid scripts of
release 1.3. Slack is sign-off's, on its own extraction, from
``signoff run ... --only routing,slack,electrical``; skew, insertion delay and
the crossing match are those of ``make LEVEL=bins6_top flat_timing
clock_report`` on the netlists and parasitics of those runs.

Floorplan
---------

The slice keeps the pinwheel of release 1.3 without its right-hand column.
``flow/slice/macros.tcl`` takes the SRAMs in name order round the spine edge,
the right, the top and the left, and leaves out the right for three SRAMs,
whereupon the top SRAM moves flush into the top right corner.

=========== ======================================== =========== ==============
SRAM        place                                    orientation pin edge faces
=========== ======================================== =========== ==============
g_sram[0]   spine edge, 40 um right of g_sram[2]     MX          north
g_sram[1]   top right corner                         R0          south
g_sram[2]   lower left corner                        R90         east
=========== ======================================== =========== ==============

The port pocket lies on the spine edge from 20 um right of g_sram[0] to 20 um
short of the die's corner (965.74 to 1,117.12 um), as ``flow/slice/pins.tcl``
derives it. The top turns the slices as before, so the pockets meet at the
spine's centre. The top's pins come from ``flow/top/pins.tcl`` on the new
outline.

The top's TopMetal1 pair that joins the supplies across the slices must land
in the 40 um channel, which moves with the slice's width. ``flow/top/pdn.tcl``
now places it 14.4 um into the channel, where release 1.3 has it, and derives
the strap offset from the west slices' edge.

Release 1.3 is built by the same scripts. Its ``power_slice`` and
``power_top`` floorplans were built with the scripts of commit ``1aad2a0``
and again with those of commit ``450b657``, from the same netlists, and the
two ``2_floorplan.def`` of each level are identical byte for byte (DIEAREA,
macro components, pins, rows, blockages and special nets included). The top
of release 1.3 was built there on an abstract of the 1.3 slice's floorplan,
since its routed slice was not rebuilt. ``make check_floorplan`` gives the
same verdicts with the old and the new check on fresh 1.3 placements (60.7%
and 57.0%, all items passed).
The routed ``6_final.def`` of both 1.3 levels, built from commit ``93e04e1``
(before the change) and again from commit ``96b43cf`` in one clean checkout,
are also identical byte for byte.

Outline
-------

``make bins6_outline`` runs ``flow/common/outline.py`` and writes
``flow/bins6/outline.mk``. For each slice height of whole rows it takes the
narrowest core of whole sites whose rows, less the SRAMs and their halos (4 um,
12 um on pin edges, clipped at the core), hold the cells at 62%. It keeps the
heights that leave a port pocket of at least 120 um and 150 um of rows between
the unturned SRAMs, adds the die margins of release 1.3 (0.48 um at the sides,
0.84 um at top and bottom), sizes the top's spine for 62%, and takes the
height whose die comes nearest 1.2:1. The spine is modelled as
``flow/top/macro_place.tcl`` and ``flow/top/place.tcl`` build it: rows counted
from the die's corner, 5 um clear of the slices, the result banks with their
10 um halos and the 20 um strip above them, and the three pass-through fences,
which count as taken together with the cells they hold.

The cell areas are those at the start of placement, scan flops included, on
trial layouts of the six-bin sources: 213,497 um2 in the slice
(``bins6_slice_trial``, larger than the 207,899 um2 after its repair and
resizing) and 228,056 um2 at the top, 14,098 um2 of it in the fences
(``bins6_top_trial``).

======================================= ====================== ======================
figure                                  release 1.3            release 1.4
======================================= ====================== ======================
slice core (um)                         1,254.72 x 835.38      1,136.16 x 729.54
                                                               (2,367 sites, 193 rows)
slice die (um)                          1,255.68 x 837.06      1,137.12 x 731.22
slice die area (um2)                    1,051,080              831,485
slice utilization at start              60.7% (check)          62.0%
spine (um)                              398.44                 461.16 (122 rows)
rows under each result bank (um)        31.2                   91.7
top utilization at start                57.0%; 68% outside     61.1% outside the
                                        the fences             fences (50.9% whole)
top die (um)                            2,571.36 x 2,092.56    2,334.24 x 1,943.60
top die area (mm2)                      5.381                  4.537
aspect                                  1.229:1                1.201:1
======================================= ====================== ======================

The die is 2 x 1,137.12 + 40 + 20 um wide and 2 x 731.22 + 461.16 + 20 um
high. The release 1.3 figures at the start of placement are those of the
fresh 1.3 placements above.

Pictures: ``edh_slice_bins6_placed.png``, ``edh_slice_bins6_routed.png``,
``edh_top_bins6_placed.png`` and ``edh_top_bins6_routed.png`` (runs
``bins6_slice_3`` and ``bins6_top_7``).

Runs
----

===================== ========================= ========= ========= ===========================================
run                   outline (slice die, um)   setup     hold      what it showed
===================== ========================= ========= ========= ===========================================
``bins6_slice_trial`` 1,137.60 x 753.90         +0.162 p  -         57.6% at the start; cell area measured
``bins6_top_trial``   trial top                 +1.61 p   -         the top's cell area and fences measured
``bins6_slice_1``     1,125.60 x 738.78         +0.082    +0.079    g_sram[1] clocked 0.47 ns after its
                                                                    registers
``bins6_slice_2``     1,125.60 x 738.78         +0.325    +0.046    SRAM clocks beside the nearest parent
``bins6_top_1``       2,311.20 x 1,928.48 die   +1.451    +0.040    one wire 325.7 fF (limit 300)
``bins6_top_2``       same                      +0.903    +0.041    capacitance margin 60%: 319 fF elsewhere
``bins6_top_3``       same                      +1.444    -0.043    TopMetal1 priced from the LEF: pt_in hold
``bins6_top_4``       same                      +1.000    +0.144    hold margin 0.2 ns: 358 fF
``bins6_top_5``       same                      +0.949    +0.121    layer capacitance fitted to extraction,
                                                                    hold margin 0.2 ns: passes, 2,246 hold
                                                                    buffers
``bins6_top_6``       same                      +1.506    +0.075    hold margin 0.1 ns: clock report fails
                                                                    (match 0.516 ns)
``bins6_top_pb``      same                      -         -         partial blockage under the banks:
                                                                    detailed placement fails (DPL-0036)
``bins6_slice_3``     1,137.12 x 731.22         +0.283    +0.041    final slice
``bins6_top_7``       2,334.24 x 1,943.60 die   +1.269    +0.103    final top, clock report passes
===================== ========================= ========= ========= ===========================================

Setup is at the slow corner and hold at the fast one, worst over both modes;
``p`` marks placed timing with ideal clocks (``make timing``,
``make placed_timing``).

SRAM clocks
~~~~~~~~~~~

In ``bins6_slice_1`` the worst setup path was the read of g_sram[1] into
``u_pipeline.s2_word[44]``, 0.082 ns. The SRAM's clock pin arrived at 1.704 ns
and the register's at 1.236 ns::

  2   49.4564    0.3179    0.3082    1.4163 ^ clkbuf_13_10__f_clk_core/X (sg13g2_buf_1)
  2   13.1347    0.0609    0.2865    1.7029 ^ g_sram[1].u_sram.u_sram_clock_buffer/X (sg13g2_buf_4)

``sram_clock_attach.tcl`` hangs each SRAM clock on a sibling of a leaf of its
read registers, and release 1.3 takes the leaf whose parent has the fewest
loads. Here that was a light branch of ``buf_1`` cells whose last buffer stood
280 um from the pin. With ``SRAM_CLOCK_PARENT = nearest`` (release 1.4 only)
the parent nearest the pin is taken, 140 to 152 um away, and the read had
0.325 ns (``bins6_slice_2``). Release 1.3 keeps the lightest parent.

Wires over the result banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bins6_top_1`` passed slack and routing but failed the capacitance limit on
one net: an ``inv_1`` right of bank 0 drove a buffer under the bank, 508 um
away, over a route of 1,835 um that climbed over the bank on Metal5 and
TopMetal1 and came back round its west end. Repair had estimated it at 130 fF
and sign-off extracted 326 fF. A 60% capacitance margin (``bins6_top_2``)
moved the miss to another such net (319 fF). The platform's RC table has no
TopMetal1 and prices Metal5 at 0.086 fF/um, so a fit of sign-off's slow-corner
extraction over the 1,991 nets longer than 200 um of ``bins6_top_4`` gave
the layer capacitances that ``flow/bins6_top/pre_global_route.tcl`` now sets
for the global route's estimate:

========== ================= =================
layer      platform (fF/um)  extraction (fF/um)
========== ================= =================
Metal2     0.169             0.196
Metal3     0.183             0.214
Metal4     0.166             0.212
Metal5     0.086             0.150
TopMetal1  none              0.144
========== ================= =================

In ``bins6_top_3`` TopMetal1 alone, priced from the technology LEF, cleared the
capacitance misses, but pt_in[18] missed hold by 0.043 ns at the fast corner:
the clk_pt branch to the first pass-through stage ran under bank 0, and its
trunk of 1,811 um to buffers about 390 and 620 um away came out 0.08 ns later
than the estimate. A hold margin of 0.2 ns mended that (``bins6_top_4``, where
the new hold buffers brought a new capacitance miss, and ``bins6_top_5``, which
passed), but cost 2,246 hold buffers against 431 at 0.1 ns. With the fitted
capacitances and release 1.3's 0.1 ns, ``bins6_top_6`` met slack and
electrical, but the flat clock report failed the clk_half to clk_core match
at 0.516 ns: the clock of ``g_fifo[2]``'s read pointer, placed under bank 0,
ran 1,941 and 1,203 um on two nets between buffers 386 and 240 um apart.

Spine density
~~~~~~~~~~~~~

Every one of these misses came from detours under and over bank 0. On the
first outline the spine held the top's cells at 61.8% as ``check_floorplan``
counts it, but the pass-through fences take 91,409 um2 of it for 14,098 um2 of
cells. Outside them the cells stood at 77% (81.6% by the global placer, whose
target density rose from 0.70 to 0.82), against 68% in release 1.3, whose
wider centre leaves more room. The rows under the banks were 78 to 82% full
after placement and 88% after repair. A partial placement blockage of 60%
over those rows (``bins6_top_pb``) is read as a full one by the detailed
placer, which then had 15,468 sites too few. The outline generator now counts
the fences as taken. The spine grows from 430.92 to 461.16 um, the rows under
each bank from 61.5 to 91.7 um, and the aspect nearest 1.2:1 takes the slice
from 195 to 193 rows. On that outline the global placer kept its target of
0.70 at 64.1%, and ``bins6_top_7`` passed every check on the first pass with
279 hold buffers. The global router still reports 1,902 gcell edges over the
adjusted capacity by 3,957 tracks, all with free tracks, and the detailed
router ends with no violation.

Results
-------

============================================ ======================= =======================
figure                                       release 1.3             release 1.4
============================================ ======================= =======================
slice cells after synthesis                  8,743 (183,334 um2)     7,287 (159,718 um2)
slice cells placed, spares included          12,475                  10,202 (95 spares)
slice cell area at the end (um2)             253,392                 219,121
slice setup, slow                            +0.235                  +0.283
slice hold, fast                             +0.077                  +0.041
slice same-pixel loop, slow                  -                       +0.81
top cells after synthesis                    9,170                   9,241
top cells placed, spares included            12,773                  12,810 (152 spares)
top cell area at the end (um2)               251,113                 249,373
top setup, slow                              +0.946                  +1.269
top hold, fast                               +0.085                  +0.103
skew within a slice (limit 0.5)              0.228                   0.180
skew across the block, clk_core (0.8)        0.482                   0.334
skew across the block, clk_half (0.8)        0.544                   0.724 (0.397 without
                                                                     the bank clocks)
insertion at a slice, clk_core (5.1)         3.25 to 3.27            2.837 to 2.847
insertion at a slice, clk_half (5.1)         3.25 to 3.27            2.867 to 2.870
crossing match, register pairs (0.4)         0.352                   0.216
crossing match at the slice gates (info)     0.709                   0.503 (setup 3.792)
clk_half less clk_core at slice pins (0.15)  0.064                   0.070
spares, largest distance (about 300 um)      298.8 slice, 271.7 top  289.5 slice (5),
                                                                     240.8 top (8)
============================================ ======================= =======================

All figures are in ns unless marked. The release 1.3 figures are those of
``record_1.3`` (``runs/signoff.csv``, ``runs/power.rst``). The release 1.4
slack figures are from runs ``bins6_slice_3`` and ``bins6_top_7``; the skew,
insertion and match figures are the flat clock report's at the slow corner in
mode func, on those runs' netlists and parasitics. The same-pixel loop
(``u_pipeline.s3_bypass`` to ``u_pipeline.s5_word[39]``) is read in a session
of its own on the slice's sign-off parasitics with 5% derates.

Worst paths of each level, both modes:

======= ====== ====== ========== =====================================================================
level   mode   corner slack (ns) path
======= ====== ====== ========== =====================================================================
slice   func   slow   +0.283     g_sram[1] A_DOUT[17] to u_pipeline.s2_word[49] (setup)
slice   func   fast   +0.041     u_pipeline.s5_word[67] to g_sram[2] B_DIN[3] (hold)
slice   shift  slow   +6.390     worst setup figure of the mode
slice   shift  fast   +0.041     u_pipeline.s5_word[67] to g_sram[2] B_DIN[3] (hold)
top     func   slow   +1.269     g_lane[0].u_lane.head_kind[1] to g_fifo[3] entry 14 word[22] (setup)
top     func   fast   +0.103     u_result_buffer.issue_done to u_result_buffer.host_last SCD (hold)
top     shift  slow   +13.916    worst setup figure of the mode
top     shift  fast   +0.103     u_result_buffer.issue_done to u_result_buffer.host_last SCD (hold)
======= ====== ====== ========== =====================================================================

Checks on the final layouts, each passed: ``check_floorplan``,
``check_placed``, ``check_outline``, ``power_spares``, ``gate_netlist``,
``scan_shift``, ``scan_shift_gate_bad`` (fails 4 of 4 slice chains and 2 of 20
top chains, as it must), ``four_state``, ``equivalence``,
``power_gate_timing`` (worst gate setup +2.073 and +1.546 ns, hold +0.255 and
+0.340 ns), the early sign-off run on each placed DEF (sdc, constrained,
exceptions), ``flat_timing`` with ``clock_report`` (0 over the limit),
``deliverable_table``, ``antenna_strict`` on the top (worst ratio 198.5, none
over 220) and ``drc_extra`` on the slice (the kit's DRC with its extra rules
in 338 s). The deliverable table of release 1.4 is
``runs/deliverables_1.4.rst``, generated from the flat timing on the
netlists and parasitics of ``record_1.4_slice`` and ``record_1.4_top``;
``runs/deliverables.rst`` stays that of release 1.3. The hand-off views pass ``handoff_check``, but
``handoff_views`` stops at its manifest, which looks for the final GDS among
the inputs of the sign-off runs and finds none in runs made with ``--only``.
On the whole runs ``record_1.4_slice`` and ``record_1.4_top``, ``make
LEVEL=bins6_top handoff`` built the views and passed their check.

The scan shift bad case first passed at the top: chain 18's middle flop sits
behind the divider's gate of clk_core, whose functional enable is tied high,
so tying its test enable low changes nothing. ``tests/break_chain.py`` now
takes the next gated flop in that case (lane 1's FIFO entry 10).

Sign-off runs
-------------

After the record runs, the project checks of ``make signoff`` were run on the
same layouts and runs, all at ``96b43cf`` on six cores, and each passed:
``equivalence``, ``gate_netlist``, ``scan_shift``, ``scan_shift_gate_bad``,
``four_state``, ``current_density`` at both levels, ``check_outline``,
``power_spares`` (289.47 um in the slice, 240.75 um at the top, 471.51 um
in the top's fences), ``power_gate_timing`` (slice setup +2.073 ns, hold
+0.255 ns at the fast corner), ``extra_bench_gates`` and
``extra_bench_gates_bad`` (``sram_part`` fails on the slice whose part 2
write flag takes 0, as it must), ``antenna_strict``, ``drc_extra`` on the
top (813 s), ``flat_timing`` with ``clock_report`` (0 over the limit),
``deliverable_table`` and ``handoff`` (views: PASS).

``record_1.4_slice`` and ``record_1.4_top`` are whole sign-off runs of both
configurations with ``--record``, on layouts rebuilt by ``make
LEVEL=bins6_slice`` and ``make LEVEL=bins6_top`` in a clean checkout of commit
``96b43cf``, beside the release 1.3 layouts that the frozen check compares
with. Both levels gave the slack figures of ``bins6_slice_3`` and
``bins6_top_7`` exactly. The lock check found no lock outside the project's
own folder and was not applicable; the release run compares it.

::

  SIGNOFF PASS edh_slice_bins6: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS edh_top_bins6: 30 passed; not applicable: lock, rebuilt, faults, record

The slice run took 47 minutes on three cores shared with the first top run.
That first top run (``record_1.4_top_try``) started before the slice's had
ended, and its LVS check stopped on the slice macro ("nothing shows that this
macro is clean ... sign that off first"), with every other check passed. It
was run again after the slice's had passed, alone on six cores, and passed
whole in 16 minutes (``record_1.4_top``). ``make signoff`` signs off the
slice before the top, as before.

============================ ======================= =======================
figure                       slice                   top
============================ ======================= =======================
mutants, full draw           27 of 30 (at least 26)  30 of 30
mutants, control draw        17 of 20 (at least 14)  16 of 20
lines covered                392 of 392              710 of 710
branches covered             111 of 111              245 of 245
static IR drop, VDD and VSS  0.025%, 0.020% (2%)     0.080%, 0.079% (1%)
power on the workload        17.02 mW (goal 19.08)   83.49 mW (goal 92.25)
die area                     831,485 um2 (goal       4,536,829 um2 (goal
                             831,485)                4,536,829)
============================ ======================= =======================

The top's branches include its extra benches (244 of 245 by its own bench).
One slice mutant of the full draw was proved equivalent at six bins and
replaced by sign-off's next draw.

Release run
-----------

``release_1.4`` is ``taskset -c 0-14 make signoff SIGNOFF_FLAGS=--release
THREADS=5`` on a clean checkout of commit ``43b214d`` in the project's own
folder, with an empty ``build/``. It rebuilt every layout of releases 1.0 to
1.4 from the RTL, in three groups of five cores side by side, with each
sign-off run pinned to its group's cores, and ended with exit 0 and no miss
after 7,430 s (123 min 50 s)::

  SIGNOFF PASS edh_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edh_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS edh_top_mask: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_slice_spares: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edh_top_spares: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_top_guard: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_slice_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edh_top_power: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_slice_bins6: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edh_top_bins6: 32 passed; not applicable: rebuilt, faults

At both 1.4 levels the lock and the record check, not applicable in the
record runs, ran and passed. The 1.4 figures read from the two reports equal
those of ``record_1.4_slice`` and ``record_1.4_top``: setup +0.283 and
+1.269 ns, hold +0.041 and +0.103 ns, power 17.02 and 83.49 mW, 7,287 and
9,241 cells after synthesis, 10,202 and 12,810 placed, die 831,485 and
4,536,829 um2, IR drop 0.025% and 0.080%, mutants 90% and 100%, control
mutants 85% and 80%. The checkout was clean at the end, so the committed
``runs/deliverables.rst`` and ``runs/deliverables_1.4.rst`` came out
unchanged.

The project checks of the 1.4 group, each passed: ``equivalence`` (exit 0 at
both levels), ``gate_netlist``, ``scan_shift``, ``scan_shift_gate_bad`` (4
of 4 slice chains and 2 of 20 top chains fail, as they must, at 1.3 too),
``four_state``, ``current_density``, ``check_outline``, ``power_spares``
(289.47 um in the slice, 240.75 um at the top, 471.51 um in the top's
fences), ``power_gate_timing`` (slice setup +2.073 ns, hold +0.255 ns at the
fast corner; top setup +1.546 ns), ``extra_bench_gates`` and its bad case,
``antenna_strict`` (worst ratio 198.5, deck 7.6 min), ``drc_extra`` (slice
288 s, top 676 s, on five cores beside the other groups), ``flat_timing``
with ``clock_report`` (0 over the limit), ``deliverable_table`` and
``handoff`` (views: PASS).

From commit ``f0637c8`` the clock report judges the insertion delay at the
top's registers and memories against 5.1 ns for every functional clock, as
at the slices. Run on the flat timing of ``release_1.4``, it gave for the
top of release 1.4, all within the limit:

========= ========== ==========
clock     slow (ns)  fast (ns)
========= ========== ==========
clk_core  2.991      1.177
clk_half  3.169      1.225
clk_qtr   2.940      1.148
clk_pt    1.134      0.534
========= ========== ==========

Power
~~~~~

Power is sign-off's, at the typical corner on each level's ``workload`` run:
the slice bench's replay of slice 0's traffic for the slice, and the top
bench's run for the top, whose figure adds each slice at its own run's
17.02 mW. Release 1.3 is run ``release_1.3c``. The tables come from
``tests/power_table.py --releases 1.3 1.4`` on the two runs'
``power/instances.tsv``; the top's tables count its own instances only.

.. list-table:: Slice by group
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Change (mW)
   * - flip-flops
     - 5.91
     - 5.11
     - -0.80
   * - clock gates
     - 0.10
     - 0.10
     - +0.00
   * - clock tree
     - 2.75
     - 2.26
     - -0.49
   * - SRAMs
     - 9.13
     - 8.61
     - -0.52
   * - other logic
     - 1.18
     - 0.94
     - -0.24
   * - total
     - 19.08
     - 17.02
     - -2.06

.. list-table:: Slice by unit
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Change (mW)
   * - g_sram
     - 9.16
     - 8.63
     - -0.53
   * - u_pipeline
     - 4.13
     - 3.37
     - -0.75
   * - clock tree
     - 2.75
     - 2.26
     - -0.49
   * - repair and ports
     - 1.16
     - 0.92
     - -0.23
   * - u_extractor
     - 1.14
     - 1.10
     - -0.04
   * - u_result_port
     - 0.66
     - 0.66
     - -0.01
   * - u_initializer
     - 0.06
     - 0.06
     - -0.00
   * - u_core_reset
     - 0.01
     - 0.01
     - +0.00
   * - u_half_reset
     - 0.01
     - 0.01
     - +0.00
   * - spares
     - 0.00
     - 0.00
     - -0.00
   * - total
     - 19.08
     - 17.02
     - -2.06

.. list-table:: Top by group
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Change (mW)
   * - flip-flops
     - 5.09
     - 4.99
     - -0.10
   * - clock gates
     - 0.19
     - 0.19
     - -0.00
   * - clock tree
     - 2.23
     - 2.05
     - -0.18
   * - SRAMs
     - 5.02
     - 5.02
     - -0.01
   * - other logic
     - 3.40
     - 3.18
     - -0.22
   * - total
     - 15.94
     - 15.42
     - -0.52

.. list-table:: Top by unit
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Change (mW)
   * - u_result_buffer
     - 5.24
     - 5.22
     - -0.02
   * - repair and ports
     - 3.32
     - 3.07
     - -0.25
   * - clock tree
     - 2.29
     - 2.15
     - -0.14
   * - u_pass_through
     - 2.19
     - 2.05
     - -0.15
   * - g_fifo
     - 1.98
     - 1.98
     - +0.00
   * - g_lane
     - 0.64
     - 0.67
     - +0.03
   * - u_shot_sequencer
     - 0.08
     - 0.08
     - +0.00
   * - u_crossbar
     - 0.07
     - 0.07
     - +0.00
   * - u_clock_divider
     - 0.06
     - 0.06
     - +0.01
   * - u_result_collector
     - 0.03
     - 0.03
     - +0.00
   * - u_config
     - 0.03
     - 0.03
     - -0.00
   * - u_reset_core
     - 0.01
     - 0.01
     - +0.00
   * - u_reset_pass
     - 0.01
     - 0.01
     - +0.00
   * - u_reset_half
     - 0.01
     - 0.01
     - +0.00
   * - u_reset_qtr
     - 0.00
     - 0.00
     - +0.00
   * - spares
     - 0.00
     - 0.00
     - -0.00
   * - total
     - 15.94
     - 15.42
     - -0.52

The slice saves 2.06 mW (10.8%). Its flip-flops save 0.80 mW (fewer of
them, 2,239 registers against 2,485, and narrower pipeline words), the clock
tree 0.49 mW on the smaller slice, and the SRAMs only 0.52 mW, far less than
a quarter of their 9.13 mW although one of four SRAMs is gone. The
activity that sign-off's power check annotated in ``release_1.4`` (its
``activity/activity.tcl``, from each level's ``workload`` run) shows why.
Each SRAM's read enable is high in 43.2% of clk_core cycles at both
releases, so reads fall by a quarter. The write enables are high in 41%,
50%, 53% and 58% of cycles at release 1.3 (2.02 part writes a cycle) and in
51%, 55% and 74% at release 1.4 (1.80): SRAM 2 holds a bit of every count,
so every photon writes it (specification, Six-bin derivative), and the
writes fall by a ninth only. Sign-off's power by SRAM is 1.80, 2.27, 2.38
and 2.68 mW at release 1.3 and 2.29, 2.53 and 3.79 mW at release 1.4. The
top's own power falls by 0.52 mW with its shorter wires, and the
four slices save 8.24 mW.

Not done
--------

* The kit's extra DRC rules on the top did not finish in ``bins6_top_7``,
  where they shared the cores with five other DRC runs: the six extra-rule
  parts ended clean after 1,848 to 5,819 s each, with up to 10 GB each, and
  the main deck was stopped after 2 h 11 min. Run alone on eight cores after
  ``record_1.4_top`` they passed in 813 s (each part 132 to 481 s). Since
  commit ``43b214d`` ``make drc_extra`` and every sign-off run of ``make
  signoff`` run on their group's cores; in ``release_1.4`` the top's extra
  rules passed in 676 s on five.
* The spare clusters at the top serve the logic in the fences at up to
  471.5 um, as in release 1.3.
* The fitted layer capacitances come from one top layout and one corner.
