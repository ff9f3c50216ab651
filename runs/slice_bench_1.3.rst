Release 1.3 with the slice bench as the slice's own bench
=========================================================

Until this change the slice configuration ``edh_slice_power`` was judged by
the top bench with the slice at ``dut.u_slice0``, which cannot watch the
slice's ports. At a release only that bench counts, and it caught 25 of the
30 drawn mutants, one short of 26, so the slice failed there and the top's
levels check failed with it (``release_1.3b``, ``runs/bench_1.3.rst``). Now
``designs/edh_slice_power.json`` names the slice bench ``edh_slice_tb``,
with the slice as ``dut``, twelve runs and the recorded traffic of slice 0
as its data. The top bench's twelve runs and ``sram_part`` stay with the
slice as its extra bench. The bench and its runs are described in
``tb/README.rst`` (Sign-off bench of the slice). Nothing else of release 1.3
changed: the RTL patch, the model, the layouts, the draws and seeds, the top
bench and the top's own bench are those of ``bed75c8``.

Record runs
-----------

``record_1.3c_slice`` and ``record_1.3c_top`` are whole ``--record`` sign-off
runs of both 1.3 levels on the layouts of ``record_1.3``, 15 min 4 s and
15 min 52 s on eight cores. Both passed::

  SIGNOFF PASS edh_slice_power: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS edh_top_power: 30 passed; not applicable: lock, rebuilt, faults, record

The lock was not applicable because these runs were made outside the
project's folder; the release run compares it. Excerpts of the slice's run::

  PASS  power        4 of 4 items passed, 724 s
  PASS  coverage     3 of 3 items passed, 814 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  bench        16 of 16 items passed, 814 s
  PASS  gatesim      24 of 24 items passed, 815 s
  PASS  mutants      2 of 2 items passed, 900 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its gate-level check ran all twelve runs of the slice bench on the
synthesized and the final netlist, each from three random starts and from
all ones, and all passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``record_1.3b``, own bench
     - ``record_1.3c``, own bench
     - ``record_1.3c``, all benches
   * - slice mutants, all
     - 25 of 30
     - 27 of 30
     - 27 of 30
   * - slice mutants, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - slice lines and branches
     - branches 99.10%
     - 100% (392 of 392), 100% (111 of 111)
     - 100%, 100%
   * - top mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - top branches
     - 99.59%
     - 99.59%
     - 100% (245 of 245)

The two mutants that the slice bench adds to the top bench's catches are
``ev_data[0]`` stuck at 1 in the frame-marker decode and
``u_core_reset.stage2`` without its reset (caught by ``reset_frame``). The
six survivors, none of which shows at the slice's ports, are listed with
their reasons in ``tb/README.rst`` (Surviving mutants):

  survivor 14 (all): edh_event_pipeline.sv:187: u_pipeline.access_group is never reset
  survivor 18 (all): edh_peak_extractor.sv:178: u_extractor.x1_valid is never reset
  survivor 28 (all): edh_event_pipeline.sv:187: u_pipeline.access_start is never reset
  survivor 98 (control): edh_event_pipeline.sv:187: u_pipeline.s2_frame is never reset
  survivor 100 (control): edh_event_pipeline.sv:276: u_pipeline.s3_frame is never reset
  survivor 101 (control): edh_event_pipeline.sv:158: 's0_valid && s0_data[2:0] == TYPE_PHOTON' stuck at 1, in the logic of u_pipeline.s1_read

The Verilator wall times of the twelve runs in the bench check add up to
0.68 s (largest 0.087 s, ``reset_transfer``).

The replayed stream
-------------------

The slice bench's ``workload`` run replays ``tb/edh_slice_workload.txt``,
slice 0's traffic in the top bench's ``workload`` run. In
``record_1.3c_slice`` it printed::

  workload: 11009 events (11009 recorded), 2 frames (2), 1024 results (1024), 443 busy cycles (443), last event at cycle 16936 (16936)
  workload: 11009 of 11009 events taken on their recorded cycle, largest difference 0 cycles
  workload: 11009 events taken in the 16421 cycles from the first photon to the last event
  FIGURE events_per_kcycle 670.4

So the replay's distance from slice 0's stream is zero in events, frames,
results and busy cycles, and zero cycles for every event. The figure is the
slice's share of the whole run, extractions and idle gaps included, and it
is recorded as ``bench_events_per_kcycle`` of the slice configuration. The
sustained rate of one event per cycle is judged by the top bench (1,000 per
1,000 cycles on the lowest slice).

Power
-----

The slice's power now comes from the slice bench's ``workload`` run, and
the top adds it for each of its four slices. Typical corner, mode func,
sign-off's power check:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Slice
     - Goal
     - Top bench's ``workload`` (slice 0)
     - Slice bench's ``workload``
   * - release 1.2 (spare slice)
     - -
     - 40.06 mW (40.058), ``release_1.3b``
     - 40.07 mW (40.065), ``power_slice_bench_1.2``
   * - release 1.3
     - 34.0 mW
     - 19.08 mW (19.076), ``release_1.3b``
     - 19.08 mW (19.078), ``record_1.3c_slice``
   * - release 1.3 top, four slices
     - 157.0 mW
     - 92.24 mW (92.241), ``release_1.3b``
     - 92.25 mW (92.251), ``record_1.3c_top``

``power_slice_bench_1.2`` is ``make power_slice_bench_1.2``: a copy of the
spare slice's configuration that names the slice bench
(``tests/edh_slice_spares_bench.toml``), run with ``--only power`` on the
spare slice's layout (4 min 4 s on four cores)::

  PASS  power        4 of 4 items passed, 243 s
  figures: power_mw=40.065

The slice's goal was 15% below release 1.2's figure on the top's workload.
On the slice bench's run release 1.2 gives 40.065 mW, whose 85% is
34.06 mW, not lower than 34.0, so the goal stays 34.0 mW. The top's goal
stays 157.0 mW.

The two workloads give the same slice power within 0.02% at both releases,
because the replay takes every event on the cycle on which slice 0 took it
and moves ``res_ready`` as it moved. The windows differ by one clk_core
cycle (135,572 ns against 135,564 ns), and the energy by 0.48 nJ of
2,586 nJ in release 1.3. The rest lies in the cycles that the recording does
not fix, the reset and the clock start before the first recorded edge and
the end of the run, which the two benches do not drive alike; it was not
traced further.

Release run
-----------

``release_1.3c`` is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``f8de66c`` on a clean checkout with an empty ``build/``, 99 min 49 s on
twelve cores (exit 0, no miss listed). It rebuilt every layout of releases
1.0 to 1.3, and all eight configurations passed::

  SIGNOFF PASS edh_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS edh_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS edh_top_mask: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_slice_spares: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edh_top_spares: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_top_guard: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS edh_slice_power: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS edh_top_power: 32 passed; not applicable: rebuilt, faults

Excerpts of the slice's run, where only its own bench counts::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 375 s
  PASS  power        4 of 4 items passed, 449 s
  PASS  mutants      2 of 2 items passed, 470 s
  PASS  gatesim      24 of 24 items passed, 507 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

Its mutant check gave 27 of 30 (at least 26) and 17 of 20 (at least 14),
with the six survivors listed above, and its coverage 392 of 392 lines and
111 of 111 branches. The top's run passed its levels check with the slice,
its mutants at 30 of 30 and 16 of 20, and its record check (18 figures).
The kit's extra DRC rules passed on the slice in 470 s and on the top in
703 s, and the scan check's gate case failed on both levels as it must.
