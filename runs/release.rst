Release run
===========

Release 1.0 was made by one ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``55fe01d`` with ``build/`` linked to an empty folder.
It rebuilt both levels from the RTL to GDS, ran each sign-off whole, then the
project's scripts and the hand-off views. It took 16 minutes (15 min 57 s) of wall time on six
cores. The sign-off record (``signoff.csv``) was renewed just before by the
same command with ``--record`` on commit ``8efa869`` (run ``record``), whose
design files equal the release commit's, and that run passed as well in 17
minutes.

Verdicts
--------

::

  SIGNOFF PASS edh_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edh_top: 31 passed; not applicable: frozen, rebuilt, faults

========================== =============== =============== =====================
figure                     edh_slice       edh_top         limit
========================== =============== =============== =====================
setup slack (ns)           +0.295          +1.061          0
hold slack (ns)            +0.072          +0.090          0
clock skew (ns)            0.188           0.462           checked by ``clocks``
port skew (ns)             0.129           0.390           checked by ``clocks``
router violations          0               0               0
static IR drop             0.040%          0.162%          2% slice, 1% top
power (mW)                 40.06           184.06          -
synthesized cells          10,408          12,274          21,000 / 25,000 x 1.5
placed cells               13,402          15,398          -
wire length (um)           703,520         1,561,409       -
die (um)                   1,255.68 x      2,571.36 x      within 7 mm2,
                           837.06          2,092.56        near 1.2:1
die area (um2)             1,051,080       5,380,725       1,053,400 / 5,414,400
========================== =============== =============== =====================

The top's die has an aspect of 1.229:1. Hold is worst at the fast corner and
setup at the slow corner. The slice's worst setup path runs from an SRAM's
read data into ``s2_word``, its worst hold into an SRAM's write data. The
top's worst hold is on ``pt_in`` into the first pass-through stage.

Report lines that matter
------------------------

The checks that the specification calls for at the top, and the notes that
say what they left out::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 430 s
        note: black boxes, not checked inside: edh_slice (passed in .../signoff/edh_slice/report.json)
  PASS  drc          3 of 3 items passed, 444 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  PASS  crossings    5 of 5 items passed, 54 s
        note: listed with a reason, and not verified: other/rst_n, other/rst_n#2

and at the slice::

  PASS  rtl          7 of 7 items passed, 160 s
        note: not a full proof: 6 of 8616 compare points rest on 20000 random cycles (u_pipeline.s3_total[2], ...)
  PASS  drc          3 of 3 items passed, 221 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked

At a release sign-off leaves out the kit's extra DRC rules at both levels. The
slice passed them in run ``record`` (377 s, no note), whose layout equals this
run's. The two unverified crossings are the slices' ``rst_n`` pins, whose
synchronizers the slice's own run checks, and ``rst_n`` in shift mode, where
``test_mode`` bypasses the synchronizers. Run ``record`` gave the same figures
as this run, the simulation times aside.

Project checks
--------------

On the final netlists and layouts of this run:

* ``make equivalence``: EQUIVALENT at both levels.
* ``make scan_shift``: slice chains of 620, 620, 620 and 619 flops; top chains
  16 to 19 of 600, 600, 839 and 224 flops, and the slices' 16 through them;
  every bit out was right.
* ``make four_state``: no control output unknown after reset, at both
  levels.
* ``make current_density``: every segment matched; the worst is Metal1 at
  8.3% of its limit in the slice and 19.1% at the top.
* ``make check_outline``: no shape past the die at either level.
* ``make flat_timing clock_report``: 0 over the limit. At the slow corner the
  skew within a slice is 0.177 ns, across the block 0.302 ns (clk_core),
  0.548 ns (clk_half) and 0.659 ns in shift, the insertion delay at the
  slices 2.38 to 2.49 ns (clk_core) and 2.36 to 2.37 ns (clk_half), the
  crossing match at most 0.322 ns, and clk_half within 0.095 ns of clk_core
  at every slice pin.
* ``make deliverable_table`` wrote ``deliverables.rst``.
* ``make handoff``: every view built, and the views check passed (379 signal
  pins alike in the LEF, the three models and the netlist, no shape past the
  outline, both SDCs read cleanly at three corners in two readers).

The flat worst hold at the fast corner is +0.0715 ns inside a slice, the same
path that the slice's own sign-off finds. From the ports it is +0.090 ns on
``pt_in`` and +0.252 ns on ``ev_data``, which was +0.0003 ns in the previous
release (session on this run's netlists and parasitics, worst path from each
port group).

Findings of the review, before and after
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - finding
     - before
     - after
     - record
   * - slice shapes past its outline
     - 17 layers, up to 0.630 um
     - none (``make check_outline``)
     - ``slice_outline.rst``
   * - top band around the slices
     - 1 um, Metal2 to Metal5
     - none; the slice's abstract is closed but beside its pins
     - ``slice_outline.rst``
   * - early sign-off run in CI
     - not run
     - both levels, in ``make ci``
     - CI of commit ``8efa869``
   * - fixed core ids
     - ``CPUS = 9-14``
     - the last six cores the run may use, thread count fixed
     - ``Makefile``
   * - slice rtl check
     - ``u_extractor.*`` retimed, 19 of 8,642 points on random cycles
     - no retimed entry, 6 of 8,616 points on random cycles
     - ``rtl`` of this run
   * - port hold in flat timing
     - +0.0003 ns (``ev_data``, fast)
     - +0.252 ns
     - ``top_event_hold.rst``, this run
   * - clk_half delay chain
     - 10 x buf_8, cost not read
     - kept: 0.055 mW, 0.048/0.021 ns of OCV
     - ``clock_match.rst``
   * - stale sizes
     - 10,389, 13,009 and 114,000 cells quoted
     - this run's figures
     - specification, size record

Not checked
-----------

The kit's extra DRC rules at the top, the metal density rules at both levels,
and a timing simulation of the netlists with delays. The shift mode of flat
timing reports skew only; its port differences are informational.
