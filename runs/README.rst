Runs
====

Each run of the slice that decided something has a record beside this file. Slack
is in ns at the slow corner with 5% OCV and the specification's uncertainty;
placed figures are read with ideal clocks. Area is standard-cell area in um2.
A dash means that the stage was not reached or the figure not read.

=================== ============== ============ ========= ========= ========== ===== ========= ===================
run                 stage reached  WNS          TNS       hold      overflow   DRC   area      record
=================== ============== ============ ========= ========= ========== ===== ========= ===================
sram_trial          detailed route 1.142 (cts)  0.000     0.070     0          0     150,873   ``sram_trial.rst``
slice_place_1       placement      0.003        0.000     0.000     0.100 (gp) -     249,859   ``slice_place.rst``
slice_place_2       placement      -0.026       -0.026    0.000     0.100 (gp) -     249,549   ``slice_place.rst``
top_place_0         placement      0.021        0.000     0.130     -          -     -         ``top_place.rst``
top_place_1         placement      -1.013       -129.17   -0.212    -          -     -         ``top_place.rst``
top_place_2         placement      -2.722       -4.344    -0.213    -          -     -         ``top_place.rst``
top_place_3         placement      2.052        0.000     -0.026    0.095 (gp) -     257,941   ``top_place.rst``
slice_place_3       placement      0.075        0.000     -0.000    -          -     256,291   ``outline.rst``
top_place_4         placement      2.054        0.000     -0.086    -          -     259,525   ``outline.rst``
slice_route_trial   detailed route 0.65         0.000     -0.37     -          0     -         ``slice_route_trial.rst``
slice_route_1       GDS            0.205        0.000     0.046     -          0     261,079   ``clock_tree_routing.rst``
slice_route_2       GDS            0.202        0.000     0.061     -          0     -         ``clock_tree_routing.rst``
top_route_1         GDS            1.884        0.000     -0.816    -          0     269,990   ``clock_tree_routing.rst``
top_route_2         GDS            1.350        0.000     0.086     -          0     -         ``clock_tree_routing.rst``
top_route_3         GDS            1.230        0.000     0.077     -          0     -         ``clock_tree_routing.rst``
first_slice         GDS, sign-off  0.202        0.000     0.061     -          0     259,775   git ``8f49160``
first_top           GDS, sign-off  1.320        0.000     0.075     -          0     260,737   git ``8f49160``
top_event_hold      GDS, timing    1.333        0.000     0.094     -          0     262,453   ``top_event_hold.rst``
baseline            GDS, sign-off  1.320        0.000     0.075     -          0     260,737   ``slice_outline.rst``
closure_trial       GDS, checks    1.061        0.000     0.090     -          0     -         ``slice_outline.rst``
record_slice        GDS, sign-off  0.295        0.000     0.072     -          0     258,316   ``release.rst``
record_top          GDS, sign-off  1.061        0.000     0.090     -          0     259,593   ``release.rst``
release_slice       GDS, sign-off  0.295        0.000     0.072     -          0     258,316   ``release.rst``
release_top         GDS, sign-off  1.061        0.000     0.090     -          0     259,593   ``release.rst``
eco_mask_1          GDS, checks    0.088        0.000     0.102     -          0     -         ``eco_mask.rst``
eco_mask_2          GDS, checks    0.109        0.000     0.092     -          0     -         ``eco_mask.rst``
record_1.1_try      GDS, sign-off  0.109        0.000     0.092     -          0     271,792   ``eco_mask.rst``
eco_clock_leaves    GDS, checks    0.166        0.000     0.091     -          0     -         ``eco_mask.rst``
record_1.1          GDS, sign-off  0.166        0.000     0.091     -          0     271,841   ``eco_mask.rst``
release_1.1         GDS, sign-off  0.166        0.000     0.091     -          0     271,841   ``eco_mask.rst``
spares_slice        GDS, sign-off  0.295        0.000     0.072     -          0     260,259   ``spares.rst``
spares_top          GDS, sign-off  0.166        0.000     0.091     -          0     274,061   ``spares.rst``
guard_1             GDS, sign-off  -            -         -         -          -     274,061   ``eco_guard.rst``
record_1.2          GDS, sign-off  0.166        0.000     0.089     -          0     274,061   ``eco_guard.rst``
release_1.2         GDS, sign-off  0.166        0.000     0.089     -          0     274,061   ``eco_guard.rst``
power_slice_1       GDS, sign-off  0.234        0.000     0.053     -          0     252,594   ``power.rst``
record_1.3_slice    GDS, sign-off  0.235        0.000     0.077     -          0     253,392   ``power.rst``
power_top_1         GDS, sign-off  0.946        0.000     0.085     -          -     251,113   ``power.rst``
record_1.3_top      GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``power.rst``
release_1.3         GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``power.rst``
record_1.3b_slice   GDS, sign-off  0.235        0.000     0.077     -          0     253,392   ``bench_1.3.rst``
record_1.3b_top     GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``bench_1.3.rst``
release_1.3b        GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``bench_1.3.rst``
record_1.3c_slice   GDS, sign-off  0.235        0.000     0.077     -          0     253,392   ``slice_bench_1.3.rst``
record_1.3c_top     GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``slice_bench_1.3.rst``
release_1.3c        GDS, sign-off  0.946        0.000     0.085     -          0     251,113   ``slice_bench_1.3.rst``
bins6_slice_trial   placement      0.162        0.000     -0.000    -          -     207,899   ``bins6.rst``
bins6_slice_1       GDS, checks    0.082        0.000     0.079     -          0     -         ``bins6.rst``
bins6_slice_2       GDS, checks    0.325        0.000     0.046     -          0     -         ``bins6.rst``
bins6_top_1         GDS, checks    1.451        0.000     0.040     -          0     -         ``bins6.rst``
bins6_top_5         GDS, checks    0.949        0.000     0.121     -          0     -         ``bins6.rst``
bins6_top_6         GDS, checks    1.506        0.000     0.075     -          0     -         ``bins6.rst``
bins6_slice_3       GDS, checks    0.283        0.000     0.041     -          0     219,121   ``bins6.rst``
bins6_top_7         GDS, checks    1.269        0.000     0.103     -          0     249,373   ``bins6.rst``
record_1.4_slice    GDS, sign-off  0.283        0.000     0.041     -          0     219,121   ``bins6.rst``
record_1.4_top_try  GDS, sign-off  1.269        0.000     0.103     -          0     249,373   ``bins6.rst``
record_1.4_top      GDS, sign-off  1.269        0.000     0.103     -          0     249,373   ``bins6.rst``
release_1.4         GDS, sign-off  1.269        0.000     0.103     -          0     249,373   ``bins6.rst``
=================== ============== ============ ========= ========= ========== ===== ========= ===================

The overflow of a placed run is the global placer's final overflow; that of the
trial is the global router's. From ``slice_route_1`` on, slack is sign-off's on
its own extraction, worst over modes and corners (setup at slow, hold at fast),
and DRC is the router's checker as sign-off runs it. ``first_slice`` and
``first_top`` are the first signed-off layouts, whose record is
``runs/release.rst`` of commit ``8f49160``; ``baseline`` rebuilt that commit
and gave the same figures.

The ECO rows are the top of release 1.1. ``eco_mask_1`` and ``eco_mask_2`` are
the first layouts of the mask ECO, before and after its repair was confined to
the changed logic; ``record_1.1_try`` is a whole ``make signoff --record`` of
commit ``68363d9``, in which the ECO failed sign-off's clock slew check, and
``eco_clock_leaves`` the layout that gave the new flops leaf buffers of their
own. ``record_1.1`` is the ``make signoff --record`` of commit ``87e08cb``,
which passed whole. ``release_1.1`` is the ``make signoff --release`` of commit
``fc28631`` on a clean checkout, which gave the same figures.

The spare rows are the base layers of release 1.2: seven clusters of spare
cells placed on the release 1.0 slice and eight on the release 1.1 top, each
signed off whole with ``--record``.

The guard rows are the top of release 1.2, the gate guard made in metal on
the spare top. ``guard_1`` is its first whole sign-off, which failed the
fanout limit on one scan-enable buffer and was stopped during its DRC, so its
slack was not read into this table. ``record_1.2`` is the sign-off of the
guard top with ``--record`` after that fix, together with the ``--record``
runs of the two spare rows, whose figures the release run compares, and the
flat timing from which the deliverable table of release 1.2 was generated.
``release_1.2`` is the ``make signoff --release`` of commit ``5a26ccb`` on a
clean checkout.

The power rows are release 1.3, both levels laid out again from the clock-gated
RTL. ``power_slice_1`` is the first whole sign-off of the slice on the final
RTL, which failed the fanout limit on clk_half's root delay buffer (19.11 mW).
``power_top_1`` is the first whole sign-off of the top,
stopped after an hour in the kit's extra DRC rules. ``record_1.3_slice`` and
``record_1.3_top`` are the ``--record`` runs whose figures the release run
compares (the slice's figures renewed by a ``--only`` run of the checks that
make them), and the flat timing from which the deliverable table of release
1.3 was generated. ``release_1.3`` is the ``make signoff --release``
of commit ``8f44d47`` on a clean checkout, whose 1.3 figures equal those of
the record runs; its row gives the top, and the slice's figures are those of
``record_1.3_slice``.

``record_1.3b_slice`` and ``record_1.3b_top`` are whole ``--record`` runs of
both 1.3 levels on the same layouts with the bench additions of release 1.3
as extra benches. Both passed, and they wrote the same figures as
``record_1.3``. ``release_1.3b`` is the ``make signoff --release`` of commit
``bed75c8`` on a clean checkout, which rebuilt every layout and gave the same
figures. Only the design's own bench counts there, so both 1.3
configurations failed (the slice's mutants and the top's levels check).

``record_1.3c_slice`` and ``record_1.3c_top`` are whole ``--record`` runs of
both 1.3 levels on the same layouts, with the slice bench as the slice
configuration's own bench and the top bench as its extra bench. Both passed.
The slice's power now comes from the slice bench's ``workload`` run (19.078
mW, against 19.076 on the top bench's), and the top's from its own cells and
that figure for each slice (92.251 mW). The slice's bench figure is now the
slice bench's ``events_per_kcycle`` (670.4) in place of the top bench's
three; every other figure equals ``record_1.3``'s. ``release_1.3c`` is the ``make signoff --release`` of
commit ``f8de66c`` on a clean checkout.

The bins6 rows are release 1.4, six bins on three SRAMs a slice, laid out on
outlines of their own. Their slack is that of sign-off's routing, slack and
electrical checks alone (``--only``). ``bins6_slice_3`` and ``bins6_top_7``
are the layouts on the final outline; the other rows are the runs on the way,
and ``runs/bins6.rst`` lists every run of release 1.4 with what it showed.
``record_1.4_slice`` and ``record_1.4_top`` are whole ``--record`` runs of
both 1.4 levels on those layouts, rebuilt from commit ``96b43cf``; both
passed, with the same slack. ``record_1.4_top_try`` is the first such run of
the top, whose LVS check stopped on the slice macro because the slice's own
run had not yet passed; every other check passed. ``release_1.4`` is the
``make signoff --release`` of commit ``43b214d`` on a clean checkout, which
rebuilt every layout of releases 1.0 to 1.4 and passed all ten
configurations with the record runs' figures; its row gives the 1.4 top, and
the slice's figures are those of ``record_1.4_slice``.
