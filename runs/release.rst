Release run
===========

The steps of ``make signoff`` were run on commit ``8f1e6a9`` from synthesis:
the slice to GDS, its extraction and views, its whole sign-off, then the top
to GDS and its whole sign-off, each with ``--record`` (``runs/signoff.csv``),
and the project's checks on the final netlists and layouts. The slice's steps
ran on the same RTL, scripts and constraints as that commit; the later
commits changed only the top's scripts and both sign-off configurations. The
top's trial runs before it are in ``clock_tree_routing.rst``.

Verdicts
--------

::

  SIGNOFF PASS edh_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS edh_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's run took 14.5 minutes and the top's 16 (DRC 866 s and 965 s).

========================== =============== =============== =====================
figure                     edh_slice       edh_top         limit
========================== =============== =============== =====================
setup slack (ns)           +0.202          +1.320          0
hold slack (ns)            +0.061          +0.075          0
clock skew (ns)            0.267           0.475           checked by ``clocks``
port skew (ns)             0.200           0.110           checked by ``clocks``
router violations          0               0               0
static IR drop             0.067%          0.155%          2% slice, 1% top
power (mW)                 39.98           183.92          -
synthesized cells          10,408          12,302          1.5 x planned
placed cells               13,504          15,325          -
wire length (um)           710,414         1,552,859       -
die (um)                   1,254.72 x      2,569.44 x      within 7 mm2,
                           835.38          2,096.76        near 1.2:1
========================== =============== =============== =====================

The top's die is 5,387,499 um2 with an aspect of 1.225:1, from the 62% start
of placement (``outline.rst``). Its hold is worst at the fast corner, setup at
the slow corner, in mode ``func``. The slice's worst setup path is the
same-pixel update into ``s5_word``.

Report lines that matter
------------------------

The checks that the specification calls for at the top::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 994 s
        note: black boxes, not checked inside: edh_slice (passed in build/signoff/edh_slice/report.json)
  PASS  drc          3 of 3 items passed, 965 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  crossings    5 of 5 items passed
        note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
  PASS  rtl          7 of 7 items passed (slice)
        note: not a full proof: 19 of 8642 compare points rest on 20000 random cycles

The two unverified crossings are the slices' ``rst_n`` pins, whose
synchronizers the slice's own run checks, and ``rst_n`` in shift mode, where
``test_mode`` bypasses the synchronizers.

Project checks
--------------

On the final netlists and layouts of this run:

* ``make equivalence``: EQUIVALENT at both levels.
* ``make scan_shift``: slice chains of 620, 620, 620 and 619 flops (one
  lockup latch); top chains 16 to 19 of 600, 600, 839 (two lockup latches)
  and 224 flops, and the slices' 16 through them; every bit out was right.
* ``make four_state``: no control output unknown after reset, at both
  levels.
* ``make current_density``: every segment matched; the worst is Metal1 at
  7.5% of its limit in the slice and 18.1% at the top.
* ``make flat_timing clock_report``: 0 over the limit. At the slow corner the
  skew within a slice is 0.280 ns, across the block 0.379 ns (clk_core) and
  0.528 ns (clk_half), 0.740 ns in shift, insertion delay at the slices 3.38
  to 3.44 ns, crossing
  match at most 0.350 ns, and clk_half within 0.048 ns of clk_core at every
  slice pin.
* ``make deliverable_table`` wrote ``deliverables.rst``.

The flat worst hold at the fast corner is +0.0003 ns, from the ``ev_data``
input port into a lane head register, with the port's minimum delay of 0 ns
counted from the mean clock arrival.

What the first whole run of the top found
-----------------------------------------

The first whole run of the top failed three checks. ``structure`` found the
top's two lockup latches unlisted, ``crossings`` found ``rst_n`` reaching the
slices' pins, which are no flip-flops, and ``drc`` found seven M5.e spacings
of 0.21 um between top wires and the slices' Metal5 fill, which reaches 0.31 um
past their outline where the abstract does not show it. After a Metal5
keep-out band around the slices the second run found 90 M4.e spacings on the
channel sides, where the router had moved the wires to Metal4. The band now
covers Metal2 to Metal5 on the slices' pinless sides and Metal5 on the pin
side. The latches are listed and the slices' reset pins are a crossing of
scheme other.

Not checked
-----------

The kit's extra DRC rules at the top, the metal density rules at both levels,
and a timing simulation of the netlists with delays. The shift mode of flat
timing reports skew only; its port differences are informational.
