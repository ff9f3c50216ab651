Release 1.3 bench additions
===========================

Release 1.3 first stopped at the slice's mutant bar: the top bench caught 25
of 30 drawn mutants, one short of 26. One survivor, ``ev_data[0]`` stuck at 1
in the slice's frame-marker decode, keeps ``ev_ready`` high through the
extraction. That is a rule of the slice's own ports, and no stimulus at the
top's ports shows it, because nothing enters a slice's FIFO while the frame
is closed.

Cause and fix
-------------

The sign-off command allows twelve runs of a bench, all twelve taken by
release 1.2, and fails a bench that reaches inside the design. Both a
hierarchical reference to ``dut.u_slice0.ev_ready`` and a ``bind`` into
``edh_slice`` were tried on a scratch copy, and its design check failed::

  fail bench/inside: 1 places where the bench reaches inside the design: .../edh_tb.sv:1752 dut.u_slice0
  fail bench/inside: 1 places where the bench reaches inside the design: .../edh_tb.sv:1758 bind edh_slice

So ``eco/power_tb.patch`` adds benches of their own, which both 1.3
configurations run as extra benches: a slice bench with a monitor of the
slice's port rules, a top bench of the reset in ``test_mode``, and an SRAM
part run of the top bench. The bench additions are described in
``tb/README.rst`` (Bench additions of release 1.3).

The slice bench's first full run failed on the RTL of releases 1.2 and 1.3
with one message::

  ERROR at 88836000 ps: ev_ready rose with 10 results not yet taken, more than the 8 that may still be on their way to res_

The interface gave eight, counting the result queue alone. The result port's
hand-off register and its output register hold two more, and the RTL raises
``ev_ready`` when the 512th result enters the queue, as the interface
states. The interface now gives ten, with the reason, and the monitor
follows it.

Results
-------

Sign-off runs ``record_1.3b_slice`` and ``record_1.3b_top`` (``--record``,
whole, on the layouts of ``record_1.3``, 10 min 45 s and 12 min 37 s on
eleven cores). A release counts the main bench alone, so the middle column
is what binds there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``record_1.3``
     - ``record_1.3b``, main bench
     - ``record_1.3b``, all benches
   * - slice mutants, all
     - 25 of 30
     - 25 of 30
     - 26 of 30
   * - slice mutants, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - slice branches
     - 99.10%
     - 99.10%
     - 100% (111 of 111)
   * - top mutants, all
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - top mutants, control
     - 16 of 20
     - 16 of 20
     - 16 of 20
   * - top branches
     - 99.59%
     - 99.59%
     - 100% (245 of 245)
   * - slice verdict
     - OPEN (mutants)
     - FAIL at a release (mutants), ``release_1.3b``
     - PASS, 29 checks
   * - top verdict
     - OPEN (levels)
     - FAIL at a release (levels), ``release_1.3b``
     - PASS, 30 checks

The twelve runs of the main bench took 8.2 s of simulation in Verilator on
the slice configuration. The extra benches add well under a second
(``tb/README.rst``). The layouts, slack, power and every other figure are
unchanged, and sign-off wrote the same figures to ``runs/signoff.csv``.

Checks added beside
-------------------

``make scan_shift_gate_bad`` ties the test enable of the clock gate that
clocks a chain's middle flop low in a copy of a routed 1.3 netlist and runs
the scan shift check on it, which must fail. It did on both levels::

  break_chain: clock gate u_pipeline.u_gate_history1.u_icg of u_pipeline.history1_word[69]$_DFF_P_: SCE tied low
  scan_shift: slice, 1276 cycles, 1 s: FAIL: 4 of 4 chains
  break_chain: clock gate g_fifo[1].u_fifo.g_entry[8].u_entry_gate.u_icg of g_fifo[1].u_fifo.g_entry[8].word[3]$_DFF_P_: SCE tied low
  scan_shift: top, 1774 cycles, 3 s: FAIL: 2 of 20 chains

The kit's extra DRC rules now run in ``make signoff`` on both 1.3 levels
(``make drc_extra``). On the slice they passed in 608 s on three cores::

  PASS  drc          3 of 3 items passed, 608 s

Release run
-----------

``release_1.3b`` is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``bed75c8`` on a clean checkout with an empty ``build/``, 101 min 50 s on
twelve cores. Releases 1.0 to 1.2 passed in all six configurations, and
every project script passed. Both 1.3 configurations failed as expected,
since a release counts the design's own bench alone::

  SIGNOFF FAIL edh_slice_power: 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL edh_top_power: 31 passed; failed: levels; not applicable: rebuilt, faults

Its record check passed at both 1.3 levels against ``record_1.3b``. The
kit's extra DRC rules passed on the slice in 468 s and on the top in 845 s,
and the scan check's gate case failed on both levels as it must.

What stays open
---------------

* A ``--release`` run counts only the main bench, which cannot see the
  slice's ports, so the slice's mutant figure there stays 25 of 30 and both
  1.3 configurations fail at a release (section Release 1.3 of the README).
  Closed by ``release_1.3c``, in which the slice bench is the slice's own
  bench (27 of 30) and both configurations pass (``runs/slice_bench_1.3.rst``).
* The extra benches do not run in sign-off's bench check or its gate-level
  runs. They were run by hand in the four-state simulator on the netlists of
  ``release_1.3b`` (synthesized and routed slice, routed top) and passed, and
  a routed slice with one part flag's flip-flop tied low failed
  (``tb/README.rst``).
  For the slice bench this is closed since ``record_1.3c``: as the slice's
  own bench it runs in sign-off's gate-level check. For the top's two extra
  benches, ``make LEVEL=power_top extra_bench_gates`` now makes these runs on
  the routed top with the routed slice, and ``extra_bench_gates_bad`` shows
  it failing on a slice whose part 2 flag takes 0. Both did as they must at
  commit ``e3f21f2``, on layouts made from that commit's sources and not in
  a sign-off run (Top-level testbench, section Extra benches of the top at
  gate level). The target is not yet part of ``make signoff``.
* The record runs found no lock to compare with, so their lock check was not
  applicable. The release run compares it.
