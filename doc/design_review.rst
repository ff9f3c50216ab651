=========================
Silchar-EDH design review
=========================

The architecture plan was reviewed against the requirements. The review
worked concrete cases through the plan, recomputed its budgets from the kit's
Liberty and LEF files, and kept only the faults that a failing case could
show.

Each fault below is fixed in the specification. The last column names the
test or run that covers it. Bench runs are named by their plusargs and flow
checks by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Two events on one pixel three or four cycles apart. The younger reads
       before the older is written, and by its S3 cycle no stage holds the
       older word, so the older update is lost. At four cycles the read and
       the write meet on one edge and the SRAM returns undefined data.
     - high
     - Two write-history registers (word, address, valid) after S5. S3
       selects S5, then history 1, then history 2, then S2.
     - ``test=same_pixel``, with pairs at each distance from 1 to 6 and runs
       on one pixel, checked against the model.
   * - 2
     - A bin hit twice at one timestamp collapses. Bin [1000, 1010) with
       t = 1005 and step 8 moves both boundaries to 1005, so no event can
       enter it and the extractor divides by zero.
     - high
     - The lower boundary moves up to at most t and the upper down to at
       least t + 1, so each bin keeps one LSB and contains its event.
     - ``test=timestamps``, with one timestamp repeated at 0, mid-range and
       4095, and an assertion that no bin is narrower than one LSB.
   * - 3
     - After power-up or a mid-frame ``rst_n`` the slice SRAMs hold random
       words, so events and the first frame's results are wrong. A reset
       during extraction leaves half the pixels from the old frame.
     - high
     - After each release of ``rst_n`` each slice writes the initial word to
       all its pixels with ``ev_ready`` low and sends no result.
     - ``test=reset_random`` (random start state), ``test=reset_core``
       (mid-traffic, and an event in the first cycle after reset),
       ``test=reset_sweep`` (during extraction and the drain, at each clk_qtr
       phase), and the four-state
       simulation after reset.
   * - 4
     - With two unturned SRAMs side by side in each slice the die is at
       least 2,862 um wide, so 62% utilization gives 1.33:1 and 1.2:1 gives
       46% in the slices.
     - high
     - Pinwheel slice with two SRAMs turned 90 degrees, and a die of about
       2,700 x 2,300 um. The two-row slice is the fallback, with the aspect
       then listed as a miss.
     - ``make sram_trial`` (the turned SRAMs' pin access and grid) and
       ``make check_floorplan`` (aspect, utilization, orientation).
   * - 5
     - With the result banks centered in the spine below the slices' middle
       corridors, the north slices' ports land on them. Metal1 to Metal3 are
       blocked and Metal4 keeps about 41 of 83 tracks for over 90 port nets.
     - high
     - Banks at the spine's west and east ends, clear of the port pockets,
       with a 20 um strip free above them.
     - Top routing of run ``release``. Global routing ends with 2,692
       tracks over capacity on 0.2% of the die, the tightest spot at
       (2,477, 821) um beside the south-east slice's port edge, so the
       overflow at the ports is not zero. The router clears it with no
       violation, and sign-off's routing check passes.
   * - 6
     - One sequential divider needs 16 or more cycles per pixel for two
       quotients against a budget of 4, so extraction takes 8,192 cycles or
       more.
     - medium
     - A pipelined divider that accepts one division per clk_core cycle,
       shared by both returns.
     - ``test=workload``, which prints the extraction time in clk_core
       cycles (``FIGURE extract_cycles``) to be held against 2,048.
   * - 7
     - Markers are not ordered with held-back events. With one FIFO full, the
       events of a group's last gate still in the TDC when the marker reaches
       the crossbar get the halved step or land in the next frame.
     - medium
     - Each lane sends an end-of-gate word after each gate, and the crossbar
       places a marker only after all four lanes have sent theirs.
     - ``test=backpressure``, with one hot slice across a group and a frame
       boundary, checked against the model.
   * - 8
     - The top starts near 43% utilization, because the channels and die
       margins were counted as placeable.
     - medium
     - Channels and margins are placement blockages and leave the top's
       placeable area. The spine is sized from the top's synthesis.
     - ``make check_floorplan`` (utilization at each level, keep-outs,
       channels).
   * - 9
     - The SRAM read leaves about 0.51 ns at the slow corner, so an SRAM
       clock that arrives 0.5 ns after its S2 registers fails by about
       0.04 ns.
     - medium
     - Each SRAM clock pin arrives no later than its S2 registers, 0 to
       0.2 ns early, within the slice's skew limit.
     - ``make place timing LEVEL=slice`` reports the SRAM read path with
       ideal clocks (+0.51 ns in run slice_place_3). Slice sign-off of run
       ``release`` has SRAM ``A_DOUT`` into ``s2_word`` as the worst setup
       path, +0.295 ns at the slow corner. On that path the SRAM clock pin
       arrives at 1.280 ns (late derate) and the S2 register's at 1.023 ns
       (early derate), so the SRAM is clocked after its registers, not
       before as the fix intended, and the path still meets timing.
   * - 10
     - The same-pixel loop is about 21 cell levels, about 7.4 ns of the
       7.76 ns available at the slow corner, with almost no margin.
     - low
     - The pixel's total count travels with the word, so no adder tree lies
       in the loop, and the loop is computed flat.
     - ``make place timing LEVEL=slice``, placed timing at the slow corner
       with the loop reported (+0.64 ns in run slice_place_3).

A second review of the plan worked four more cases through it. Each held for
the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 11
     - ``rst_n`` alone is pulsed in mid-traffic while the TDCs keep running.
       Three lanes have sent the aborted gate's end-of-gate word and the
       fourth still holds photons and its own behind ``ev_ready``. After
       reset it delivers them, the crossbar counts that old word as the end
       of its first new gate, and the lane stays a gate ahead for good.
     - high
     - A frame window in the crossbar, opened by the frame-start marker and
       closed by the frame-end marker. Lane photons and end-of-gate words
       are dropped while it is closed, and a frame starts only after 64
       quiet clk_core cycles on every lane, twice the TDCs' longest delivery
       gap.
     - ``test=reset_stale``, with the TDC model left running through the
       reset and checked over the next two frames.
   * - 12
     - The slices receive the step only in the frame-end marker, so the first
       frame after reset runs on the reset step whatever the host wrote, and a
       step written during extraction reaches the slices a frame after the
       group length written with it.
     - medium
     - The whole working copy loads when the sequencer starts a frame, and a
       frame-start marker carries its initial step into all four FIFOs ahead
       of the first gate. The frame-end marker carries no step.
     - ``test=config_first``, with a step and group length written before
       the first frame and again during an extraction.
   * - 13
     - The slice's result port crosses between clk_core and clk_half inside
       the hardened slice, but the two clocks part at the divider in the top.
       The slice was given no allowance for its clock pins arriving apart, so
       a top within its 0.4 ns crossing limit could break the slice's hold.
     - high
     - The top delivers clk_half within 0.15 ns of clk_core at every slice,
       and the slice's constraints add 0.15 ns to the uncertainty of its
       crossings both ways. Each slice ends both trees at the same latency,
       so the top, balanced to the slices' registers, also aligns the pins.
     - Slice sign-off with the added uncertainty, and ``make clock_report``
       on flat timing, which holds the pins to 0.15 ns at both corners.
   * - 14
     - A word held in a lane's skid register behind another slice's full FIFO
       is overtaken by a later word of another lane on the same pixel. The
       FIFO order then differs from port acceptance order, and a model built
       from the ports disagrees with the RTL.
     - medium
     - A lane is ready only while every FIFO has room for the 12 words that
       can be in flight, and takes nothing behind an end-of-gate word, so
       each FIFO receives photons in acceptance order, lowest lane first
       within a cycle. The model applies them in that order.
     - ``test=lane_order``, with collisions on one pixel behind a hot slice.

The review found no fault in the event and pixel word fields, the result
buffer's write rate, the drain with a two-entry buffer, the divider's
generated-clock edges, the SRAM pulse widths, the insertion delay estimate,
the IR-drop split, the 1024x64 read at 16 ns or the channel track counts for
the north and south pins.


Release 1.1 hot-pixel mask
==========================

The hot-pixel mask of release 1.1 (specification, Event path) changes the
architecture, so its description was reviewed in the same way before the RTL
patch was written. The review read the requirements, the specification, the
interface description and the change, and worked cases through them. No case
gave wrong results or a hang. The faults below are fixed in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 15
     - The 96 new registers are left off scan if the ECO adds plain
       flip-flops, and the published chain lengths are wrong if it stitches
       them. The scan shift script traces chains and passes either way.
     - medium
     - The new registers are scan flip-flops stitched into a top chain, and
       the chain lengths are given for release 1.1. The scan shift script
       fails on any flip-flop of a level that is not a scan flip-flop.
     - ``make scan_shift`` on the ECO netlist, and ``make scan_shift_bad``
       with a plain flip-flop added, which must fail.
   * - 16
     - "An entry written at or before the edge at which the sequencer starts
       a frame" reads as the register's write edge. A word taken at Q is
       written at Q+1 and applies, so the sentence puts it in the next frame.
     - low
     - The mask section counts from the edge at which lane 0 takes the CONFIG
       word, as the row on configuration writes against a frame start does.
     - ``test=mask``, mask writes before a frame and during one.
   * - 17
     - The specification did not name the working copy as what a photon is
       compared with. A compare with the registers drops photons two edges
       after a write in mid-frame.
     - low
     - The lanes compare with the four entries of the frame's working copy.
     - ``test=mask``, a write during a frame that must not apply until the
       next frame start.
   * - 18
     - Three release 1.0 sentences (Event path, Lane ready rule, and the
       lane word section of the interface) say that every photon taken in an
       open frame is written into its FIFO. A checker built from them flags a
       masked photon as lost.
     - low
     - Each sentence names the masked photons as an exception.
     - ``test=mask`` against the reference model, which drops them.
   * - 19
     - The plan mapped the new cones of the cone comparison onto spares. For
       the gate guard these hold 128 gates, 54 of them of types no cluster
       holds, against 88 logic spares at the top, and the routed top has no
       single net of the period-end compare.
     - high
     - The patch is cut at every present net of equal function and support,
       and gates take spares of an equivalent form. The guard needs 17
       gates and two flip-flops.
     - ``make LEVEL=guard guard`` (patch report) and ``make LEVEL=guard
       equivalence`` on the guard top.
   * - 20
     - "Stitched into the nearest top chain" can put a clk_core register
       between clk_qtr or clk_pt flip-flops, with no lockup latch.
     - medium
     - The new registers enter the chain of the present register whose clock
       and reset they take, just ahead of it.
     - ``make LEVEL=guard scan_shift`` on the guard top.
   * - 21
     - A spare ``buf_4`` on the input net of an inverting leaf (the slice's
       ``inv_8`` leaves) clocks the new register on the falling edge.
     - medium
     - A new leaf may hang only below a buffer leaf, and the script stops
       otherwise.
     - Guard edit step, which fails on an inverting leaf; sign-off timing of
       the guard top.
   * - 22
     - Seven and eight clusters do not keep every logic cell within the
       300 um that the pitch derivation sets (k-means of the slice: 502 um
       at most, for S2 registers along the SRAM pin edges).
     - medium
     - The specification says which logic lies beyond 300 um, and the run
       record gives the distances as built.
     - Spare insertion step, which reports the largest and mean distance.
   * - 23
     - ``shot_period`` 4096 and one shot a frame: the next frame can fire
       before cycle n + 4095, and its gate is high there, against "low in
       the last cycle of every shot period".
     - low
     - The rule holds for a frame's last shot only while its gate window
       lasts.
     - None. The guard run's frame of period 4096 ends with its window at
       the end of the period (testbench README, Gate guard).
   * - 24
     - With ``shot_period`` 1, ``gate_delay`` 0 and ``gate_length`` 0 the
       gate stays low without the guard, against "high in the fire cycle".
     - low
     - The row names ``gate_length`` not 0.
     - None. The guard run's frames of period 1 have a ``gate_length`` of
       3.
   * - 25
     - Figures of the spare plan: the slice's placed count, the wire that a
       ``buf_4`` leaf can drive, the clock pin load, the falling delay of a
       NAND2 and the share of the cell mix.
     - low
     - Recomputed from the Liberty and the release 1.0 layout.
     - None beyond the documents.
   * - 26
     - The spares' outputs drive nothing, against the requirement that every
       cell serves the function.
     - low
     - Spares serve later metal-only changes, which is the purpose of the
       release. They are counted apart from the function's cells in the size
       record.
     - None; the size record counts them.
   * - 27
     - Gates in front of registers with an asynchronous clear (the slice's
       initializer, ``step``, ``request``, ``hold_pixel``) and no reset term
       in their enables. In a two-state run from a random start the
       synchronized reset can begin low and never fall, so a register behind
       a closed gate keeps its random value: a slice never finishes its
       initialization, or every result carries a shifted pixel index.
     - high
     - The slice leaves these 33 flops on the free clock. The top's gates
       over registers with a reset take ``|| !rst_n`` of their own domain,
       so they are open during reset.
     - ``test=reset_random`` (failed so with the slice's gates), 50
       random-start runs of five tests
   * - 28
     - Both chain stitch scripts of release 1.0 take every scan flip-flop,
       so a spare placed before global placement (clock tied low) stops
       the stitch, and the top's clock walk knows only the divider's gates
       and stops at the first new gate.
     - medium
     - The stitch of release 1.3 leaves the ``spare_`` flip-flops out and
       walks through any clock gate to its divider gate.
     - ``make LEVEL=power_slice place`` and ``make LEVEL=power_top place``;
       ``scan_shift`` at both levels
   * - 29
     - Four gates whose enables come from another clock (the slice's
       ``hold_data`` on ``taken``, ``res_data`` on ``load``, the sequencer's
       counters on ``fire`` and its queue on ``start``). The crossing match
       is measured between register clock pins, so a crossing that ends at a
       gate's enable is not measured, and the gate's clock pin lies up to
       0.8 ns ahead of its leaves.
     - medium
     - These registers stay on the free clock. Every enable is formed from
       registers of the gate's own clock and from ports.
     - ``clock_report`` of release 1.3
   * - 30
     - The saving per quiet flop was taken as 5.1 uW (the release 1.2 power
       check's figure over the quiet flops, which includes their leaves),
       while the Liberty gives about 2.7 uW, so the slice's expected figure
       was optimistic and its goal rests on the SRAM saving.
     - low
     - One per-flop figure at both levels, the SRAM saving stated as needed
       for the slice goal, measured figures in the power run record.
     - Sign-off's power check of both levels
   * - 31
     - Figures of the plan: the flip-flop saving did not add up from its
       items, the gate's area was 25 um2 instead of 30.8 um2, and one gate's
       flop count was off by one.
     - low
     - Recomputed from the synthesized netlists and the Liberty.
     - None beyond the documents.
   * - 32
     - With 8 clusters along the top's 2,420 um band, a cluster on the centre
       line reaches about 110 um past each long edge, so corner cells lie at
       least 341 um from a cluster, and k-means centres of placed logic do
       not exist before global placement.
     - low
     - Nine clusters at the top. The centres come from a k-means of the
       free rows before global placement and a search over windows, and the
       distance is measured on the final layout.
     - ``power_spares`` at both levels
   * - 33
     - The slice configuration was judged by the top bench, with the slice
       at ``dut.u_slice0``, which cannot watch the slice's ports. A
       frame-marker compare with bit 0 of the type code stuck keeps the
       slice's ``ev_ready`` high through an extraction and passes every top
       run, because no event enters a FIFO while the frame is closed. At a
       release only that bench counts, and it caught 25 of 30 mutants.
     - medium
     - The slice configuration's own bench is the slice bench, with
       ``edh_slice`` as its device under test, a monitor of its ports and
       the model, and a workload run that replays slice 0's traffic in the
       top bench's workload run. The top still simulates its slices as RTL.
     - The slice bench's twelve runs in sign-off's bench, gate-level, mutant
       and coverage checks of the slice configuration (testbench README,
       Sign-off bench of the slice); ``make slice_stream_check``
   * - 34
     - The plan of release 1.4 changed only the slice's bin count. The
       model and the benches stayed at eight bins, so the slice bench's
       ``frames`` failed at the first extraction: pixel 2 with no photons
       has six widths of 682 or 683 and gives centers 341 and 2389, where the
       model expects 256 and 1280. With the model at six bins
       ``step_halving`` still failed, because its probe at timestamp 1537
       assumes eight-bin boundaries (bin 3, where six bins give bin 2).
     - high
     - The model's bin count becomes 6 with the slice's, every bin-dependent
       bench value is derived from ``NUM_BINS``, and the slice bench's replay
       is recorded again at six bins.
     - Every run of both 1.4 configurations' benches in sign-off's bench
       check; ``make slice_stream_bins6_check``
   * - 35
     - The die height of release 1.4 left out the two 10 um edge margins.
       An outline script on that rule would give a spine of 411.6 um, where
       the top's 227,870 um2 of cells start at 70.6% against 62%.
     - medium
     - The die is two slices, the spine and 2 x 10 um high. A slice core of
       about 1,125 x 737 um then gives a die near 2,312 x 1,927 um (1.20:1).
     - ``check_floorplan`` of the 1.4 top (start utilization and aspect)
   * - 36
     - The plan said that the extraction reads one pixel a clk_core cycle,
       which would end 512 reads in 512 cycles. The extractor issues a read
       every fourth cycle, so 512 reads take 2,048.
     - low
     - One pixel every fourth clk_core cycle, the rate of the result bank
       shared by two slices.
     - ``FIGURE extract_cycles`` of the workload run (2,086 at six bins)

Rows 19 to 26 come from a review of the spare plan and the gate guard with
the requirements, the specification and the guard's RTL patch. It found no
fault in the guarded cycle itself, a fire held back by a full queue, the
period of 1, the queue entries, the bits of address 6, the reset values and
the load at the frame start.

The review found no fault in the load edges Q to Q+2, the frame end, the
quiet count (masked photons still restart it), the end-of-gate barrier, the
lane ready rule and throughput, the result of a masked pixel, equal and
disabled entries, pixels 0 and 2047, the address decode, either reset alone,
scan and test mode, or the requirements' register set.

Rows 27 to 32 come from a review of the clock gating and power plan of
release 1.3 with the requirements, the specification and the release 1.2
RTL. It found no missed load condition among the gated registers, and no
fault in the SRAM part writes and read skips at forwarding distances 1 to 5,
with markers, halving, a step of 0 or ``NUM_BINS`` from 5 to 8, or in the
enable budgets.

Rows 34 to 36 come from a review of the plan of release 1.4 (specification,
Six-bin derivative) with the requirements and the specification. It found no
fault in the word's bit positions and initial boundaries, the write flags of
the three parts (also run as a random test of the pixel update at six bins,
200,000 words, with no part changed without its flag), the existence of the
second return, the cycle figures at six bins, the SRAM and halo areas, the
pocket's width for the 103 signal ports, the read path, the banks' clearance
of the pockets, the grid script, or the spare clusters (six reach about
280 um). It also found the release 1.3 slice table giving the spine-edge SRAM
as R180 where the layout places it MX, which is corrected.

Row 33 comes from the release run of release 1.3. Its mutant check counted
only the configuration's own bench, and the surviving mutant was then run in
the slice bench, whose port monitor failed on it.
