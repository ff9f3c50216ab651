=================================
Silchar-EDH adaptive histogrammer
=================================

Silchar-EDH keeps an equi-depth histogram for each of the 2,048 pixels of a
64x32 SPAD flash lidar receiver. The bins of a pixel hold roughly equal photon
counts, so they narrow onto the laser returns. Once a frame the block reports
the two strongest returns of each pixel. It is built in IHP SG13G2 for
125 MHz. The top level, ``edh_top``, contains four identical hardened
partitions of ``edh_slice`` (``u_slice0`` to ``u_slice3``), 18 SRAM macros and
about 69,006 placed cells at release 1.0 (run ``release``) and 69,724 at
release 1.1 (run ``record_1.1``).

Ports, word formats, configuration registers and the outcome of colliding
requests are given in the interface document (Silchar-EDH interface).


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 16 40

   * - Level
     - Module
     - Instances
     - Own cells (planned)
     - Macros
   * - top
     - ``edh_top``
     - 1
     - 12,300
     - 2 x ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - slice
     - ``edh_slice``
     - ``u_slice0`` to ``u_slice3``
     - 10,400 each
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each

The planned cell counts are the synthesized sizes, to which the first
estimates of 23,000 a slice and 22,000 at the top were corrected (section
Planned and measured size). The slice is instantiated four times with no
parameter override. Its sizing
parameter ``NUM_BINS`` (bins per pixel) defaults to 8 in the RTL. Values from
5 to 8 are accepted, and the rules below hold for any of them.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - Unit
     - Level
     - Clock
     - Function
   * - lane input
     - top
     - clk_core
     - Head register per lane. Decodes the 3-bit type and drops the words
       that the frame window, the type or the hot-pixel mask excludes.
   * - configuration
     - top
     - clk_core
     - Registers written by configuration words on lane 0, with the four
       hot-pixel mask entries from release 1.1. The working copy loads when
       the sequencer starts a frame.
   * - event crossbar
     - top
     - clk_core
     - Routes photons to the four slice FIFOs by ``pixel[1:0]``, places
       frame-start, group and frame markers, keeps the frame window and
       counts the quiet cycles of the lanes.
   * - slice FIFO
     - top
     - clk_core
     - 16 entries of flip-flops per slice, one read per cycle into the
       slice's ``ev_`` port.
   * - shot sequencer
     - top
     - clk_qtr
     - Shot, gate, group and frame timing to the laser driver and the TDCs.
       Tells the crossbar when a frame starts and which gate ends a group or
       a frame.
   * - clock divider
     - top
     - clk_core
     - 2-bit counter and three matched clock gates.
   * - result collector
     - top
     - clk_half
     - Takes the four ``res_`` streams, adds the slice bits to the pixel
       index and writes the result buffer.
   * - result buffer
     - top
     - clk_half
     - Two 1024x64 single-port SRAMs (even pixels in bank 0, odd in bank 1),
       drained in pixel order to ``host_``.
   * - pass-through
     - top
     - clk_pt
     - 74 bits, three register stages from west to east. Nothing else runs
       on clk_pt.
   * - event pipeline
     - slice
     - clk_core
     - Reads, forwards, updates and writes back one event per cycle.
   * - peak extractor
     - slice
     - clk_core
     - At the frame marker reads each pixel, emits its result and writes the
       initial word back. A pipelined divider takes one division per cycle.
   * - initializer
     - slice
     - clk_core
     - After each release of ``rst_n`` writes the initial word to all 512
       pixels, with ``ev_ready`` low and no result sent.
   * - result port
     - slice
     - clk_half
     - Output register stage of the ``res_`` valid/ready stream.


Event path
==========

Four TDC lanes deliver 26-bit words with a pixel index, a 12-bit timestamp
(250 ps LSB) and a type. A photon of pixel ``p`` goes to slice ``p[1:0]`` at
local index ``p[10:2]``, so the neighbouring pixels of a bright spot spread
their load over all four slices. Each lane input holds a word that its port
has taken in a head register, and the crossbar writes the photons of all four
heads into the slice FIFOs in the cycle after they were taken, except the
photons of masked pixels (Hot-pixel mask), which are dropped. Each FIFO
presents one word per cycle to its slice. Configuration words arrive in band
on lane 0.

Gates and markers
-----------------

Each lane sends an end-of-gate word after the last photon of each gate
window. A lane that has taken an end-of-gate word takes nothing more until the
gate completes, so its ``ev_ready`` is low from the edge that took the word. A
gate completes when all four lanes have sent its end-of-gate word and the
sequencer has reported the gate's kind (plain, group end or frame end). The
sequencer reports a gate at the clk_qtr edge W that ends cycle n +
max(min(``gate_delay`` + ``gate_length``, ``shot_period``), 1) - 1 after a
``shot_fire`` in cycle n. Once earlier gates have completed, the gate
completes at the later of clk_core edge W+2 and the edge after the one that
takes its last end-of-gate word. For a
group end the crossbar writes a group marker into all four FIFOs, and for a
frame end a frame marker. The lanes' heads are cleared at the edge at which
the gate completes, and ``ev_ready`` rises again at the next edge. A step
change or a frame end therefore falls at an exact point of the event stream,
even while full FIFOs hold the lanes back.

When the sequencer starts a frame, it reports a frame-start entry ahead of
the frame's first gate. The crossbar answers it without waiting for
end-of-gate words. At one clk_core edge it loads the configuration working
copy and writes a frame-start marker, which carries the working copy's initial
step, into all four FIFOs. The FIFOs are empty then, because every slice has
taken the previous frame marker before the previous frame's results were
collected, and nothing enters a FIFO while the frame is closed. An assertion in
the FIFO checks this. The slice takes its step from the frame-start marker, so
it needs no configuration port.

Frame window
------------

The crossbar keeps a frame-open state, which is closed after reset. The frame
opens at the edge at which the frame-start marker is written and closes at the
edge at which the frame marker is written. A photon or end-of-gate word that a
lane port takes at the end of a cycle in which the frame is closed is dropped,
and the lanes stay ready for such words. Configuration words on lane 0 are
processed whether the frame is open or closed.

A TDC lane that still has words of a gate to deliver must present the next
one within 32 clk_core cycles of the previous transfer while its ``ev_ready``
is high. The crossbar counts the clk_core edges since a photon or end-of-gate
word was last taken at any lane port, up to ``QUIET_CYCLES`` = 64, twice that
gap. Reset clears the count, and configuration words and reserved codes do not
touch it. The sequencer starts a frame only at a clk_qtr edge at which the
count has reached 64, that is, when no photon or end-of-gate word was taken at
the 64 clk_core edges before it. After a reset of the block alone, the words
that the TDCs still deliver for a gate opened before the reset are therefore
dropped before the first frame opens, and no lane can carry an end-of-gate
word of an old gate into a new frame.

Hot-pixel mask
--------------

A few SPAD pixels count dark events far above the rest, which fills their
histograms with noise and takes slice cycles from the other pixels. Release
1.1 lets the host mask up to four pixels through the configuration registers
``mask0`` to ``mask3`` (interface, Configuration registers). A photon word
whose pixel equals an enabled entry of the frame's working copy is taken and
dropped at the lane head, like a word taken while the frame is closed, so it
takes no FIFO entry and no slice cycle. It still counts as a taken word for
``QUIET_CYCLES``, so a masked pixel's photons delay a frame start as before.
Only photons are compared. A masked pixel is extracted every frame like the
others, and its result shows ``active`` clear, as for a pixel that received no
photon in the frame.

The mask is a functional ECO on the signed-off layout of release 1.0. The
entries (48 flip-flops) and their working copy (4 enables and 44 pixel bits)
are added to the configuration unit. Each lane compares the pixel of the word
at its port with the four entries of the frame's working copy, and a matching
photon enters the head register with no route, so it leaves at the next edge
without a FIFO write. The new flip-flops are scan flip-flops on the top's own
chains, like every other register of the top. The slices, ports, pins, outline and supplies are
those of release 1.0.

Lane ready rule
---------------

A lane is ready only while every slice FIFO has room for every word that can
be in flight towards it, so a photon never waits in a lane for FIFO room and
is written into its FIFO one clk_core edge after its port took it, unless its
pixel is masked. Masked photons still count as words in flight, so the mask
does not raise the lane rate.
``ev_ready`` is a register. Its value for cycle n+1 is decided in cycle n from
the FIFO levels of cycle n, which count every write up to the edge that starts
cycle n. No read is credited, because a slice may hold its ``ev_ready`` low
(initializer, extraction). The words that can still reach one FIFO after that
count are these.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Word of one lane
     - Written at the end of cycle
     - Words
   * - In the head register in cycle n
     - n
     - 1
   * - Taken at the end of cycle n, under the ``ev_ready`` of cycle n
     - n+1
     - 1
   * - Taken at the end of cycle n+1, under the value being decided
     - n+2
     - 1

Each lane can therefore have three words in flight, and the four lanes 12,
all of which can go to one FIFO. Markers add none, because a group or frame
marker is written only while every lane waits at its end-of-gate word with
``ev_ready`` low, and a frame-start marker only into empty FIFOs while the
frame is closed. With 16 entries per FIFO a lane may be ready only while
every FIFO holds at most 16 - 12 = 4 words. Out of reset, ``ev_ready`` of a
lane is high in cycle n+1 exactly when one of these holds in cycle n:

* the frame is closed,
* every FIFO holds at most 4 words, the lane's head holds no end-of-gate word
  and its port is not taking one.

The decision uses only registers and the type of the word at the lane's own
port, so no long path leads into ``ev_ready``. An assertion in each FIFO
checks that no write finds it full.

Photons enter each FIFO in the order in which the ports took them: by
clk_core cycle, and within a cycle by lane index, lowest first. Photons of
one pixel are applied in that order, and the markers fall at the gate
boundaries that the end-of-gate words give.

When lane i sends only pixels of slice i, one word per cycle, each FIFO is
written once and read once per cycle. A word written at an edge is read at the
next, so each FIFO holds one word, well below the limit of 4, and every slice
takes one event per clk_core cycle outside extraction. Traffic that sends
more than one photon per cycle to one slice slows every lane. Once that
slice's FIFO holds more than 4 words, all four lanes stop, also those whose
photons go to other slices, and they are ready again only as the busy slice
drains its FIFO to 4 words. With lanes 0 and 1 both on slice 0 and lanes 2
and 3 on slices 2 and 3, every lane runs at about half a word per cycle. Each
lane also loses one cycle at the end of every gate, because ``ev_ready`` rises
only at the edge after the gate completes.


Slice event pipeline
====================

Pixel word
----------

Each slice holds 512 pixels. The 128-bit pixel word is split over the four
SRAMs at the same address, the local pixel index. With ``NUM_BINS`` = N it
holds N-1 boundaries ``b[0]`` to ``b[N-2]`` of 12 bits, N counts ``c[0]`` to
``c[N-1]`` of 5 bits, and one ``halved`` bit. The boundaries of a pixel rise
by at least one LSB from one to the next. Bin k spans from ``b[k-1]`` up to
but not including ``b[k]``, where ``b[-1]`` is 0 and ``b[N-1]`` is 4096. The
bit packing is given in the interface document.

The initial word has ``b[k] = ((k+1) * 4096) / N`` in integer division, all
counts zero and ``halved`` clear.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Content
   * - S0
     - Event register at the ``ev_`` port.
   * - S1
     - Read address register driving port A of the four SRAMs. The SRAMs read
       at the next edge.
   * - S2
     - Read-data register, placed at the SRAM output pins with no logic
       between.
   * - S3
     - Forwarding select of the newest copy of the pixel word, in the order
       S5, write history 1, write history 2, S2. The pixel's total count is
       summed here from the selected word.
   * - S4
     - Update logic, behind a 2:1 bypass mux that takes the S5 word when the
       pixel matches the event directly ahead. Its result loads the S5
       register.
   * - S5
     - Write-back register driving port B. The SRAMs write at the next edge.

The pipeline never stalls once it has accepted an event. An event is written
at the sixth clk_core edge after it enters S0, which meets the requirement of
write-back within 10 cycles. The two write-history registers hold the last
two words written, each with its address and a valid bit. A marker takes one
pipeline slot and writes nothing.

Forwarding
----------

The SRAM returns undefined data when a read meets a write to the same address
on one edge, and a younger event on the same pixel can read before the older
event's write. Counting edges from the older event's entry into S0, the older
event reads at edge 2, loads S5 at edge 5 and is written at edge 6. It sits in
write history 1 from edge 6 and in write history 2 from edge 7. A younger
event that enters S0 d cycles later reads at edge d+2, so any distance up
to 4 needs the older word from the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Distance
     - Younger read edge
     - Source of the older word
   * - 1
     - 3
     - S4 bypass mux from S5, because the older word is still being computed
       while the younger one is selected in S3.
   * - 2
     - 4
     - S5.
   * - 3
     - 5
     - Write history 1.
   * - 4
     - 6
     - Write history 2. The SRAM data of this read is undefined and is
       discarded.
   * - 5 or more
     - 7 or later
     - S2, since the write has landed.

When several older events on the pixel are in flight, the newest wins. Its
word already contains the updates of the ones before it, so the result of a
run on one pixel equals applying the events one at a time in the order in
which the slice accepted them.

Same-pixel loop
---------------

An event directly behind another on the same pixel takes the new word through
the bypass mux. The loop runs from the S5 register through the bypass mux,
timestamp compare, bin select, count update, mean compare and boundary update
back into the S5 register, in one clk_core cycle. It is computed flat. The two
candidates of each boundary (moved up or moved down) and the mean test of each
bin are formed in parallel and selected one-hot. The mean test multiplies
instead of dividing. The pixel's total count travels with the word through
S3, S4 and S5, and it is updated exactly with the word on the bypass, halving
included, so no adder tree lies in the loop. Its budget is derived under Sizes
and margins.

Update rule
-----------

A photon at timestamp ``t`` updates its pixel word with the slice's current
step ``s`` as follows.

1. Bin select. ``k`` is the number of boundaries ``b[j]`` with
   ``b[j] <= t``.
2. Halving. If ``c[k]`` is 31, every count becomes ``c[j] >> 1`` (rounded
   down) and ``halved`` is set.
3. Count. ``c[k]`` is incremented. The total is the sum of all counts after
   this step.
4. Mean test. The boundaries move only if ``c[k] * N > total``.
5. Move. If ``k > 0``, ``b[k-1]`` becomes ``min(b[k-1] + s, t)``. If
   ``k < N-1``, ``b[k]`` becomes ``max(b[k] - s, t + 1)``. The arithmetic is
   13 bits wide, because ``b[k-1] + s`` can exceed 4095 before the minimum and
   ``b[k] - s`` can fall below 0 before the maximum.

The move only widens the neighbouring bins, and the moved bin keeps a width
of at least one LSB and still contains ``t``. A step of 0 leaves the
boundaries in place.

The step is ``DEFAULT_STEP`` (256) after reset. A frame-start marker sets it
to the marker's value, and each group marker halves it (``s >> 1``) while it
is greater than 1. A frame marker leaves it unchanged. Photons accepted before
a marker use the old step and those after it the new one. A frame-start
marker that lies behind a frame marker waits in the FIFO while the slice
extracts, with ``ev_ready`` low, so it never overtakes the extraction.

Peak extraction
---------------

At a frame marker the slice lets the events ahead of it reach the SRAMs,
lowers ``ev_ready`` and reads its 512 pixels in ascending local order. For
each pixel it computes the following.

* Widths. ``w[k] = b[k] - b[k-1]``, from 1 to 4096 (13 bits).
* First return. ``i`` is the index of the smallest width, the lowest index on
  a tie.
* Second return. ``j`` is the index of the smallest width among the bins with
  ``|k - i| > 1``, the lowest index on a tie.
* Center. ``center[k] = b[k-1] + (w[k] >> 1)``, 12 bits.
* Confidence. ``confidence[k] = (c[k] << 7) / w[k]`` in integer division,
  which fits 12 bits since no count exceeds 31.
* Flags. ``active`` is set when the counts do not sum to zero, and
  ``halved`` is the word's own bit.

The first read comes after the write edge of the last event accepted before
the marker. The same pass writes the initial word back to each pixel. A
pipelined divider accepts one division per clk_core cycle and is shared by
both returns. Each pixel gives one result word on the ``res_`` port.


Frame sequence and throughput
=============================

A frame runs as follows.

1. The sequencer starts a frame at a clk_qtr edge at which ``shot_sync`` is
   high, the previous frame's results have all been collected and the lanes
   have been quiet for ``QUIET_CYCLES`` (Event path). It writes a frame-start
   entry into the gate-kind queue.
2. Two clk_core edges later the crossbar loads the configuration working
   copy, writes the frame-start marker into the four FIFOs and opens the
   frame.
3. The first shot fires one clk_qtr cycle after the start. The sequencer
   fires the frame's shots and opens a gate window after each.
4. At the end of each gate window the sequencer reports the gate's kind to
   the crossbar through the same four-entry queue. It fires a shot only
   while fewer than four fired gates have not completed.
5. At the last gate of a group the crossbar places a group marker, and at the
   last gate of the frame a frame marker, as described under Event path. The
   frame marker closes the frame.
6. A frame marker at the head of a FIFO is not presented to its slice until
   the result buffer has been drained of the previous frame.
7. Each slice takes the frame marker, extracts its 512 pixels and raises
   ``ev_ready`` again. Its step stays as it was until the next frame-start
   marker.
8. The collector writes the results into the result buffer. When it has all
   2,048, the sequencer may start the next frame and the drain begins. The
   next frame can start from the first clk_qtr edge at or after the clk_core
   edge two edges before ``host_valid`` rises with the collected frame's
   first word.
9. The drain sends 2,048 words in pixel order to ``host_``, one per clk_half
   cycle while ``host_ready`` is high, through a two-entry output buffer.

Frame start
-----------

The working copy holds the sequencer's settings for the running frame,
together with the gate timing derived from them (the end of the gate window
clipped to the shot period, and its last cycle). The derived values are formed
from the registers in the load cycle, so the whole copy loads at one edge. The
initial step is copied into the frame-start marker at the same edge, and the
slices keep it from there. Counting clk_core edges from the clk_qtr edge Q at
which the sequencer starts the frame, the start runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - Q
     - The sequencer samples ``shot_sync``, the quiet flag and the
       frame-complete interlock, and writes the frame-start entry into the
       gate-kind queue.
   * - Q+1
     - The crossbar's register of the queue head takes the entry.
   * - Q+2
     - The working copy loads from the configuration registers, the
       frame-start marker with the new initial step enters the four FIFOs,
       and the frame opens.
   * - Q+4
     - The next clk_qtr edge. ``shot_fire`` and ``shot_frame`` rise, and the
       sequencer counts the first shot with the new working copy.

The mask entries of release 1.1 and the gate guard of release 1.2 load into
the working copy at the same edge Q+2, before the first photon of the frame
can be taken.

The sequencer reads the working copy over the synchronous clk_core to clk_qtr
crossing. The copy settles at Q+2, two clk_core periods before the first edge
that uses it. A configuration word that lane 0 takes at edge Q or earlier is
in its register by Q+1 and applies to the frame. One taken after Q applies to
the next frame, whatever the setting.

Gate guard
----------

Some laser drivers need the TDC gate closed for one clk_qtr cycle before the
next fire. Release 1.2 adds the configuration register ``gate_guard``
(interface, Configuration registers). When the frame's working copy has it
set, ``shot_gate`` is low in the last clk_qtr cycle of every shot period,
cycle n + ``shot_period`` - 1 after a fire in cycle n. The sequencer ends a frame
with its last gate window, so the rule holds for the last shot of a frame
only while that window lasts, and a frame that starts within the last
shot's period fires and gates on its own timing. Every other cycle of
``shot_gate``, and every other output, keeps its release 1.1 timing. The gate
window still ends for the crossbar where it ended before, so the gate-kind
queue entry, the markers and all counts are unchanged. A shot whose fire is
held back by a full queue counts its period from its own fire, and the
sequencer drives ``shot_gate`` low while it waits.

The sequencer already compares its shot counter with the last cycle of the
period to restart the count. The guard takes the same comparison, ANDed with
the working copy's guard bit, and clears the next state of the ``shot_gate``
register with it. The register (``gate_guard``) and its working copy
(``guard_enable``) are clk_core registers of the configuration unit, and the
working copy reaches the clk_qtr sequencer over the same synchronous crossing
as the rest of the copy. The change is made in metal and vias only, on the
spare cells of release 1.2 (Spare cells and metal-only changes).

Throughput
----------

Each bank of the result buffer takes one write per clk_half cycle and serves
two slices (bank 0 slices 0 and 2, bank 1 slices 1 and 3). A slice therefore
sends one result every second clk_half cycle, and extraction takes 2,048
clk_core cycles plus a short pipeline latency. The drain takes 2,048 clk_half
cycles with ``host_ready`` held high. Outside extraction each slice sustains
one event per clk_core cycle, including runs on one pixel, when lane i sends
only pixels of slice i (Event path, Lane ready rule).

Because the drain of one frame overlaps the shots of the next, a frame lasts
the longer of its shots and the drain, plus extraction and the wait for
``shot_sync``. A slow host lengthens frames and loses nothing. The slice
needs no port beyond ``ev_``, ``res_``, its clocks, reset and scan.

The workload run of the testbench prints ``FIGURE events_per_kcycle N``
(events per 1,000 clk_core cycles of the slowest slice in the sustained
window), ``FIGURE drain_cycles N`` (clk_half cycles from the first host
transfer of a frame to the last, inclusive, with ``host_ready`` high) and
``FIGURE extract_cycles N`` (clk_core cycles from the edge that takes a
frame's last end-of-gate word to the first edge with ``host_valid`` high).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 14 10

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Mode
   * - clk_core
     - port ``clk_core``, from the chip clock generator
     - 8 ns
     - 0.24 ns
     - func
   * - clk_half
     - half gate output, ``-edges {1 2 5}`` of clk_core
     - 16 ns
     - 0.48 ns
     - func
   * - clk_qtr
     - quarter gate output, ``-edges {1 2 9}`` of clk_core
     - 32 ns
     - 0.96 ns
     - func
   * - clk_pt
     - port ``clk_pt``, a neighbour's clock
     - 10 ns
     - 0.30 ns
     - func
   * - scan_clk
     - ports ``clk_core`` and ``clk_pt``
     - 40 ns
     - 1.2 ns
     - shift

Setup uncertainty is 3% of the period, and hold uncertainty is 50 ps for
all clocks. Setup is timed at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners, with 5% OCV.

Port reference
--------------

The port budgets count from the mean arrival of their clock over every
register of the block, the slices' registers included. The chip launches and
captures the port signals on its own registers, on a tree that it balances to
the block's insertion delay, and 9,684 of the block's 11,485 clk_core
registers lie in the slices. The top's own sign-off reads the slices as timing
views, so its mean covers only the top's 1,801 registers, which the tree leaves
later than those of the slices. Flat timing of the whole hierarchy is
therefore the reference for port timing. On the first signed-off layout
(run ``baseline``, commit ``8f49160``) the flat mean of clk_core was 1.250 ns
at the fast corner against 1.328 ns in the top's sign-off (3.105 ns against
3.295 ns at the slow corner), and the worst hold from ``ev_data`` into a lane
head register was +0.0003 ns flat against +0.075 ns in the top's sign-off
(run ``top_event_hold``). The top's layout flow therefore repairs hold on
``ev_valid``, ``ev_data`` and the top's own scan inputs against a reference
0.24 ns earlier, which covers both that difference and its own estimate of
these long nets, and sign-off's constraints stay unchanged. In run
``release`` the flat hold from the event ports is +0.252 ns at the fast
corner.

Divider and gates
-----------------

clk_core enters at the north edge and is buffered down the north channel to
the spine center. There the divider's 2-bit counter ``div_count`` and three
integrated clock gates of one cell (``sg13g2_slgcp_1``) are placed together.
The half gate is enabled in the cycles where ``div_count[0]`` is 1 and the
quarter gate where ``div_count`` is 3, so clk_half and clk_qtr are pulses of
clk_core that rise at the end of those cycles. The third gate is always
enabled and starts the clk_core tree, so all three trees begin at matched
points. The clk_core logic of the top and of the slices hangs on this tree.

The generated clocks are declared on the gate output pins with
``create_generated_clock -edges {1 2 5}`` for clk_half and
``-edges {1 2 9}`` for clk_qtr, with clk_core as the master. Both are high
for 4 ns. Inside a slice, clk_half is declared on its ``clk_half`` port as a
generated clock of the ``clk_core`` port with the same edges, so the slice
times its crossings as the top does.

Crossings
---------

Paths among clk_core, clk_half and clk_qtr are synchronous and fully timed,
with no false path and no synchronizer. The capturing edge of each crossing
follows one clk_core period after the launching edge at most, so setup is
checked against 8 ns, and hold against the same edge. The crossings are these.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Direction
     - Signals
   * - slice
     - clk_core to clk_half
     - Extractor result into the result port register.
   * - slice
     - clk_half to clk_core
     - ``res_ready`` and the result port state back to the extractor.
   * - top
     - clk_half to clk_core
     - Result buffer drained, to the frame-marker hold of the FIFOs.
   * - top
     - clk_qtr to clk_core
     - Gate-kind queue entries (frame start and gate kinds) and write
       pointer, to the crossbar.
   * - top
     - clk_core to clk_qtr
     - Configuration working copy, the queue's read pointer and the quiet
       flag (a register bit of the quiet count), to the sequencer.
   * - top
     - clk_half to clk_qtr
     - Frame complete (all 2,048 results collected), from the collector to
       the sequencer.

clk_pt has its own tree and crosses into nothing. The three related trees are
balanced to the same latency at each register that takes part in a crossing.
The limits are given under Sizes and margins.


Resets
======

``rst_n`` resets the clk_core, clk_half and clk_qtr domains of the top and of
the four slices. ``rst_pt_n`` resets the clk_pt domain, which holds only the
pass-through. Both are active low and asserted asynchronously. Each is
released through a two-stage synchronizer on each clock that it resets
(``edh_reset_sync``). The top synchronizes ``rst_n`` on clk_core, clk_half and
clk_qtr and ``rst_pt_n`` on clk_pt. Each slice receives the ``rst_n`` pin and
synchronizes it on its own clk_core and clk_half. In ``test_mode`` each
synchronizer output is bypassed by the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 44 28 16

   * - Reset
     - Clears
     - Keeps running
     - Minimum low time
   * - ``rst_n``
     - Lane inputs, configuration, crossbar, FIFOs, sequencer, divider,
       collector, result buffer control, slice pipelines, extractors and
       result ports.
     - pass-through
     - 8 clk_core cycles (64 ns)
   * - ``rst_pt_n``
     - The three pass-through stages.
     - the histogrammer
     - 2 clk_pt cycles (20 ns)

Either reset may be applied alone, in any cycle, and the other side carries
on unchanged because clk_pt crosses into nothing.

What the minimum lengths cover
------------------------------

Assertion is asynchronous, so each register with a reset clears as soon as
the reset reaches it, whether or not its clock runs. clk_core keeps running
through reset. clk_half and clk_qtr stop, because the counter clears and
closes their gates, so the registers on those clocks that need a reset use
the asynchronous clear. The pipeline valid bits of S0 to S5 and of both write
histories clear in the same way, so an event in flight is dropped. Both ends
of each transfer between clocks (``res_``, the gate-kind queue, the drained
and frame-complete interlocks) lie under the same reset and clear together.
The minimum therefore only has to exceed the reset network's delay across the
die and the registers' minimum reset pulse width, which are a few
nanoseconds. Each reset must be held for two periods of the slowest clock that
it clears (clk_qtr for ``rst_n``, clk_pt for ``rst_pt_n``), which gives a wide
margin and a length that a testbench can apply on any of those clocks. SRAM
contents and data registers without a reset are not cleared by the pulse.

When ``rst_n`` falls next to a clk_core edge, the counter clears
asynchronously to the gate latches and a runt pulse of clk_half or clk_qtr can
occur. It does no harm, because the control registers on those clocks are
already held in reset and the SRAM contents are rewritten before use.

Release
-------

The core reset is released at the second clk_core edge after ``rst_n`` rises,
or at the third when ``rst_n`` rises inside the setup window of an edge. Call
that edge R. The counter then runs from 0, so clk_half first rises at edge
R+2 and clk_qtr at edge R+4. The clk_half domains leave reset at their second
clk_half edge (R+4) and the clk_qtr domain at its second clk_qtr edge (R+8).
The reset values of the interlocks keep this order harmless. The result
buffer counts as drained, no frame is outstanding and the sequencer is idle.

The frame is closed after the release, the configuration registers and the
working copy hold their reset values, and the quiet count starts from zero.
The lanes are ready from edge R+1. The TDCs need not be reset with the block.
Whatever they still deliver of a gate opened before the reset is taken and
dropped, and the first frame starts only after the lanes have been quiet for
``QUIET_CYCLES``, at the earliest at the first clk_qtr edge after R+64. That
frame runs on the configuration written before its start, reset values where
nothing was written. A frame-start marker that reaches a slice while its
initializer runs waits in the FIFO, and the lanes are held back by the ready
rule until the slice takes words again.

After each release of ``rst_n`` the initializer of each slice writes the
initial word to all 512 pixels, which takes 512 clk_core cycles. It writes
pixels 0 to 511 at edges R+2 to R+513, and the slice takes events from edge
R+514 on. During that
time the slice holds ``ev_ready`` low and sends no result, so the SRAM
contents left by power-up or by a reset during extraction are never used.

The pass-through stages are reset to zero. The pass-through is released at
the second clk_pt edge after ``rst_pt_n`` rises, or at the third when
``rst_pt_n`` rises inside the setup window of an edge, and its first stage
takes ``pt_in`` from the next edge. After the release of ``rst_pt_n``
the first word taken at ``pt_in`` reaches ``pt_out`` three clk_pt edges later.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 12 28

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Resets
   * - func
     - clk_core, clk_half, clk_qtr, clk_pt
     - 0
     - 0
     - through the synchronizers
   * - shift
     - scan_clk on both clock ports
     - 1
     - 1
     - from the pins, held high

In mode shift the tester drives scan_clk into both ``clk_core`` and
``clk_pt``, and each register shifts on it with no clock mux. The divider's
three gates take ``test_mode`` as their test enable, so they pass each edge
and clk_half and clk_qtr follow scan_clk. Every other clock gate takes
``scan_en`` as its test enable. ``test_mode`` also switches the reset
synchronizers to their bypass. No generated clock is declared in mode shift.

The design has full scan. Chains are inserted after synthesis, and the RTL
ties ``scan_out`` low at both levels.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Chains
     - Top ports
     - Registers
   * - slice s, four chains
     - ``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``
     - The slice's clk_core and clk_half registers. The slice ports are
       ``scan_in[3:0]`` and ``scan_out[3:0]``.
   * - top, chains 16 to 18
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - The top's clk_core, clk_half and clk_qtr registers.
   * - top, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - The clk_pt registers alone (pass-through and its synchronizer).

A chain that passes from one clock tree to another gets a lockup latch. No
chain ends on a synchronizer's first stage.


Floorplan
=========

Top
---

The slices sit in a 2x2 array around a horizontal spine that holds the top's
logic and the result buffer. Each slice is turned so that its port pocket
faces the spine next to the die center.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice1``
     - north-east
     - MY
   * - ``u_slice2``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - R180

A plain channel of 40 um separates the west and east slices. The north
channel carries the event lanes and clk_core from the north pins to the
spine. The south channel carries the host, phase, shot and test ports. The
channels and the margins along the die edge are placement blockages.

The spine is 398.4 um high. From west to east it holds the first
pass-through stage, result bank 0, the center, result bank 1 and the third
pass-through stage. The center holds the lane inputs, crossbar, FIFOs,
configuration, divider, sequencer, collector and second pass-through stage.
The result banks sit at the spine's west and east ends, clear of the slices'
port pockets. They face their pins down into the spine's lower rows, with a
20 um strip kept free above them.

The top cannot route over the slices, so the north and south pins are placed
at the mouths of the north and south channels.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - north
     - ``ev_valid[3:0]``, ``ev_data[103:0]``, ``ev_ready[3:0]``,
       ``clk_core``, ``rst_n``
     - 114
   * - south
     - ``host_valid``, ``host_data[63:0]``, ``host_ready``, ``shot_fire``,
       ``shot_gate``, ``shot_group``, ``shot_frame``, ``shot_sync``,
       ``phase_half``, ``phase_qtr``, ``scan_en``, ``test_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 115
   * - west
     - ``pt_in[73:0]``, ``clk_pt``, ``rst_pt_n``
     - 76
   * - east
     - ``pt_out[73:0]``
     - 74

Slice
-----

The slice is 1,255.68 x 837.06 um, and its core of 1,254.72 x 835.38 um
lies 0.48 um inside the die's sides and 0.84 um inside its top and bottom, so
that no rail, via stack or edge cell reaches past the slice's boundary. Its four SRAMs form a pinwheel around a
central region of about 720 x 395 um. Two lie unturned along the spine edge
and the far edge, and two are turned 90 degrees along the side edges, so all
four pin edges face the center. The S2 registers line the SRAM pins, and S3
and S4 sit in the middle. In the slice's own frame (R0, spine edge south) the
SRAMs are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - SRAM
     - Place
     - Orientation
     - Pin edge faces
   * - spine edge
     - south edge, 40 um east of the west turned SRAM
     - MX
     - north
   * - east side, turned
     - east edge, south end
     - R270
     - west
   * - far edge
     - north edge, east end
     - R0
     - south
   * - west side, turned
     - west edge, north end
     - R90
     - east

Beside the spine-edge SRAM, a pocket of about 310 x 150 um reaches the spine
edge below the east turned SRAM. The slice's ports sit on the spine edge at
the pocket, with their registers in it. The opposite corner holds cells as
well. Because the slice is lower than an unturned SRAM's depth plus a turned
SRAM's length (905 um), the spine-edge SRAM and the east turned SRAM share a
band of height, so they are kept apart in x. A 40 um channel is left between
each turned SRAM's pin edge and the end of the unturned SRAM that it faces, so
the pins in that stretch reach the center.

Turning an SRAM is unusual, so its pin access and grid connection are proven
first by routing one slice's SRAM nets through detailed routing. If the turned
SRAMs cannot be routed clean, the slice falls back to two unturned rows of two
SRAMs facing a middle band (about 1,425 x 870 um, with a 40 um port
corridor). The die then grows to about 2,890 x 2,180 um (1.33:1), and the
aspect stands as a miss with that cause.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - Signals
     - Power
   * - slice
     - Metal1 to Metal5
     - Metal5 straps, TopMetal1 supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 over the whole die


Power
=====

Inside a slice, Metal5 straps run along the turned SRAMs' Metal4 supply pins,
which lie horizontally once the SRAM is turned, and cross the unturned SRAMs'
vertical ones. TopMetal1 straps over the whole slice are its supply pins. At
the top, TopMetal2 straps over the whole die join the slices' TopMetal1 pins.
The spine's rows and the result banks are strapped up to the TopMetal2 grid.

Static IR drop is limited to 3% per rail for a slice's cells. Because the
drops of the two levels add, the limit is shared out as 2.0% inside a slice
and 1.0% at the top. A project script holds the grid's current density to the
DC limits of the technology LEF.


Sizes and margins
=================

Area and outline
----------------

The macro footprints are 685.49 x 219.77 um for the 512x32 SRAM and
784.48 x 336.46 um for the 1024x64 SRAM (kit LEF). The SRAMs take
16 x 150,650 um2 + 2 x 263,946 um2 = 2.94 mm2.

Utilization is standard-cell area over the core area less macro footprints,
their halos, channels and margins, per level, at the start of placement. It
starts at 62% at both levels.

The plan first estimated 23,000 cells for a slice and 22,000 for the top,
about 16 um2 each. Synthesis gives far less (the size record has the counts
at every ``NUM_BINS``), so the planned size was corrected to the synthesized
one (10,400 cells for a slice and 12,300 for the top) and the outline is set
from the measured cell area. The figures below are from run ``release``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Top
   * - cells after synthesis (``NUM_BINS = 8``)
     - 10,408, 0.196 mm2
     - 12,274, 0.199 mm2
   * - cell area at the start of placement, scan flops and repair buffers
       included
     - 0.257 mm2
     - 0.247 mm2
   * - placeable area needed at 62%
     - 0.414 mm2
     - 0.399 mm2
   * - placeable area of the outline
     - core 1,254.72 x 835.38 um less the SRAMs, their halos and channels
       = 0.402 mm2 (63.8%)
     - spine 2,551 x 398.4 um less the banks, their halos and the free strips
       = 0.400 mm2 (61.8%)

Two conditions fix the slice's outline. Its core less the SRAMs must hold the
cells near 62%, and the die, two slices and the 40 um channel wide and two
slices and the spine high, must come near 1.2:1. The slice's area is then
about 1.05 mm2, and the aspect condition gives a width of 1.2 times its
height plus 246 um, so the core is 1,254.72 x 835.38 um (the widths are whole
sites and the heights whole rows). The die adds 0.48 um on each side and
0.84 um at top and bottom, so that every shape stays inside the slice's
boundary, and is 1,255.68 x 837.06 um (1,051,080 um2). The spine is set by
the banks (336.46 um), the 20 um strip above them and the rows of bank logic
below, and its height of 398.4 um puts the top's cells at 61.8%. The die is
2,571.36 x 2,092.56 um with 10 um edge margins, an aspect of 1.229:1 and
5,380,725 um2 (5.38 mm2), within the chip's 7 mm2 allocation.

SRAM read path
--------------

The read of the 512x32 SRAM binds the slice. The figures are from the kit's
slow-corner Liberty (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock to ``A_DOUT``, lightest load and sharpest clock slew of the table
     - 6.56
   * - OCV derate on it (5%)
     - 0.33
   * - setup of the S2 scan flop
     - 0.30
   * - setup uncertainty
     - 0.24
   * - total
     - 7.43
   * - left of the 8 ns period
     - 0.57

At a clock slew of about 0.19 ns the table gives 6.62 ns, which leaves about
0.51 ns. The S2 register therefore sits at the output pins with no logic
between, and each SRAM clock pin arrives no later than its S2 registers. The
same Liberty gives the SRAM inputs a setup of about -0.7 ns and a hold of
about 0.85 ns, so each SRAM input needs hold repair at the slow corner too.
An early SRAM clock also eases that hold.

Same-pixel loop budget
----------------------

The loop must close in the 8 ns period less the setup uncertainty, 7.76 ns,
which includes the S5 register's clock-to-output and setup. An estimate from
the kit's slow-corner Liberty puts it at about 21 cell levels and 7.4 ns,
which leaves about 0.36 ns. The flat form and the carried total are what make
it fit, and S3, S4 and S5 are placed together in the slice's central region.
Placed timing at the slow corner reports the loop.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Value
   * - insertion delay of each functional clock, at each slice and at the
       top's registers
     - 5.1 ns or less
   * - skew within a slice
     - 0.5 ns
   * - skew across the block
     - 0.8 ns
   * - clk_half and clk_qtr against clk_core at crossing registers
     - within 0.4 ns
   * - SRAM clock pin against its S2 registers
     - 0 to 0.2 ns early
   * - clk_half against clk_core at each slice's clock pins
     - within 0.15 ns

The SRAMs are on the slice's clk_core tree and count in its skew. The tree
builder gives an SRAM clock pin a short branch of its own, so each SRAM clock
pin is taken off the tree before it is built and hung afterwards on a sibling
of the leaf buffer that clocks its S2 registers. The top's result banks are
hung in the same way beside the nearest leaf of clk_half, since their read
data reaches no register directly.

The core-to-half and half-to-core paths of the result port lie inside the
slice, but their clocks part at the divider gates in the top. The slice cannot
be laid out again for each top-level clock tree, so the difference of the two
clock pins' arrival is budgeted. The top delivers clk_half within 0.15 ns of
clk_core at each slice, its own OCV included, and the slice's constraints add
0.15 ns to the uncertainty of its crossings in both directions (0.63 ns setup,
0.20 ns hold). The top balances its trees to the registers inside the slices,
from the insertion delays in the slice's timing views. Each slice therefore
delays its shorter clk_half tree at the root until both trees end at the same
mean latency, so that balanced registers also mean balanced clock pins. The
crossing match of 0.4 ns is then shared as 0.15 ns at the pins and 0.25 ns
inside the slice. The insertion delay is estimated near 3 ns.


Spare cells and metal-only changes
==================================

From release 1.2 both levels carry clusters of spare cells, so that a later
logic change can be made in metal and vias only and reuse the base masks. The
spares are added to the signed-off layouts (the release 1.0 slice and the
release 1.1 top) on free sites in place of fill, with no other cell moved or
resized. Their tie nets are the only new wiring of the base layers.

Cluster contents
----------------

The mix follows the two netlists. About 85% of their logic cells are AOI and
OAI gates, NAND2, inverters and XOR/XNOR (``a22oi`` alone is 30%), and every
flip-flop is an ``sg13g2_sdfrbpq`` scan flip-flop with an asynchronous reset,
almost all of drive 1. A typical
small change (a register with a write decode, a working copy and a gating
term) needs one or two flip-flops, a 2:1 mux and a few two-input gates. Each
cluster has 19 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - Register of the design's own type, with scan and reset, so a new
       register joins a chain and the core reset like any other.
   * - ``sg13g2_nand2_1``
     - 2
     - Two-input logic.
   * - ``sg13g2_nor2_1``
     - 1
     - Two-input logic.
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - Decode, enable and gating terms in one level.
   * - ``sg13g2_xor2_1``
     - 1
     - Comparison and parity.
   * - ``sg13g2_inv_1``
     - 2
     - Polarity.
   * - ``sg13g2_mux2_1``
     - 1
     - Load enable of a new register.
   * - ``sg13g2_buf_4``
     - 1
     - New clock leaf, or a buffer on a long net.
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - Base state of the cluster's inputs.
   * - ``sg13g2_antennanp``
     - 1
     - Diode for a new net that breaks the antenna rule, since no diode can
       be added once the base masks are made.

The clock leaf is an ``sg13g2_buf_4``, not a ``buf_2``. In the mask ECO of
release 1.1 a flop 290 um from an ``sg13g2_buf_2`` leaf saw 188 ps of clock
slew at the typical corner, against the 150 ps limit. The ``buf_4`` reaches
150 ps of rise transition at about 135 fF in the typical Liberty, which
leaves about 110 fF of wire (some 760 um at the flow's clock estimate of
0.145 fF/um) after eight flip-flop clock pins of 2.9 fF.

Every tie net drives at most eight inputs, the library's fanout limit, so a
cluster needs four ``sg13g2_tielo`` for its 32 inputs held low and one
``sg13g2_tiehi`` for the two reset pins.

Count and pitch
---------------

The spares come to about 1% of each level's placed cells: 7 clusters (133
cells) in a slice of 13,402 placed cells, and 8 clusters (152 cells) at the
top of 16,116. The pitch follows from the wire that a spare may add to a
path. A net from the logic to a spare and back should stay under about
300 um each way. At the slow corner an ``sg13g2_nand2_1`` driving 65 fF
(about 300 um of wire and its load) takes 0.40 ns rising and 0.56 ns falling,
with transitions of 0.42 and 0.60 ns, so a change of two or three spare
levels costs about 1.5 ns of a clk_core path, and a ``buf_4`` leaf at that
distance stays well inside the slew limit. With clusters on a grid of pitch P the farthest logic lies P/2
away in each axis, so P is about 300 um. The slice's logic (the central
region, the port pocket and the opposite corner) and the top's logic (the
band along the spine between the slices, about 2,420 by 380 um) would take
eight and nine such squares. Seven and eight clusters keep the spares near
1%. In the slice a search over the free windows that shortens the longest
way from a logic cell to a cluster brings it to 301 um (mean 132 um). At the
top the rows under the result banks are channels and the rows at the
spine's ends lie in the pass-through fences, so every cluster sits in the
middle of the spine, and the logic at its ends is up to 1,039 um from one
(mean 214 um). A change there takes longer wires or waits for the next mask
set.

The clusters go where the logic is. Their centers start from the k-means
centers of the placed logic cells, each on the nearest window of free sites
with room for the whole cluster, and a local search then moves them to
shorten the longest distance. Macros and their halos, placement blockages, the
channels between macros, the top's pass-through fences and a 20 um band
along each pin edge stay clear. The run record of the spares gives the
centers as built and the largest distance from a logic cell to a cluster.

Base state
----------

Every input of a spare gate is tied low. The spare flip-flops have D, scan
input, scan enable and clock tied low and the reset tied high (inactive), so
they hold whatever value they powered up with and never toggle. Outputs are
left open and every spare and tie cell is ``dont_touch``. The spare
flip-flops are not on the scan chains. The scan shift check accepts exactly
these, by their instance prefix ``spare_`` and only in the base state, and a
flip-flop off the chains that is not a spare still fails it.

Instances are named ``spare_<cluster>_<kind>_<index>`` and their nets
``spare_<cluster>_...``. The cost is given per level in the spares run
record (area, slow-corner leakage, tie wiring). From the Liberty, one
cluster takes 277.6 um2 and leaks 13.4 nW at the slow corner, so the slice's
spares take 1,943 um2 and the top's 2,221 um2.

Metal-only change
-----------------

A change is first made in the RTL and synthesized. Synthesis rebuilds most
cones whenever the logic changes, so the patch is not the new netlist's cone
of each changed register, which for the gate guard holds 106 gates. The
patch script works on the routed netlist instead. A register input whose
function changes, or whose cone reaches a new register, is rebuilt from the
new netlist's cone, but the walk stops at every net whose function (on
random patterns of the registers and ports, a third of them biased towards 0
and a third towards 1 so that wide compares fire) and support equal those
of a net of the routed netlist or its complement. The gates left are mapped
onto spare cell types, and equivalence with the patched RTL proves the
result. Each gate takes the nearest unused spare of its type, or of a type
that gives its function with inputs joined (an ``a21oi`` as a NOR2, an
``o21ai`` as a NAND2). The script then disconnects
each used spare from its tie nets, connects it to the change's nets, and
reroutes only the nets whose pins changed. A gate that the change leaves
without a load stays in place, unconnected at its output. No cell is added,
removed, moved or resized, and fill stays where it is.

A new register uses a spare flip-flop. It takes the reset and scan enable
of the nearest present register with the same clock and reset, and is
clocked from that register's leaf if the leaf has room within the fanout
limit and 150 um. Otherwise a spare ``buf_4`` becomes a new leaf on the
leaf's input net, which is allowed only where the leaf is a buffer, since
an inverting leaf would clock the register on the other edge. The new
registers enter the scan chain of that same register, just ahead of it, so
the chain keeps its clock tree and needs no lockup latch. An antenna on a changed net is mended by routing on a
higher layer or with the cluster's diode, never with a new cell.

Clock gating and power
======================

Release 1.3 lowers the power of both levels with the function, ports, pins,
outline and supplies of release 1.2. Registers that hold their value in most
cycles are placed behind integrated clock gates, and each SRAM is enabled only
in the cycles that need its word. The RTL of release 1.3 is that of release
1.2 with one more patch. The figures of release 1.2 below come from
sign-off's power check of that release (workload run, typical corner, the
signed-off periods). The slice takes 40.06 mW and the top 184.95 mW, of which
160.2 mW are the four slices.

Every gate is an ``edh_clock_gate`` instance, which holds one
``sg13g2_slgcp_1``, placed in the module of its registers. Its test enable is
``scan_en``, so shift clocks every register, and no logic is placed on a clock
net. The gate's latch is transparent while the clock is low, so an enable
formed in cycle n lets through the edge that ends cycle n, at which the
registers loaded under the same condition in release 1.2.

Slice
-----

Release 1.3 places the slice's rarely loaded registers behind integrated clock
gates and reads and writes each SRAM only when an event needs it. The ports
and their cycle behaviour are those of release 1.2.

Clock gates
~~~~~~~~~~~

Every gate is an ``edh_clock_gate`` instance (``sg13g2_slgcp_1``), with
``scan_en`` as its test enable, so that shift clocks every register. No logic
is placed on a clock net. The gate's latch is transparent while the clock is
low, so each enable must settle before the rising edge that it lets through.
An enable is high in the cycle that ends with the edge at which its registers
load. Registers are grouped by load condition, one gate to a pipeline stage, a
divider stage or a queue entry. The slice has 33 gates over 2,116 of its
2,485 flops. The open share is measured on ``u_slice0``
over the whole workload run (16,945 clk_core edges).

===================== ===== ===== ======================================= ============================================
Gate                  Flops  Open Enable                                  Registers
===================== ===== ===== ======================================= ============================================
``u_gate_s0``            24 65.0% ``ev_valid && ev_ready``                ``s0_data``
``u_gate_s1``            21 71.0% ``extract_read || s0_valid``            S1 pixel and timestamp
``u_gate_access``        21 71.0% ``s1_read || s1_start``                 access pixel and timestamp
``u_gate_s2``            21 71.0% ``access_read || access_start``         S2 pixel and timestamp
``u_gate_s3``           181 71.0% ``s2_read || s2_start``                 S3 word, total, pixel, timestamp, thresholds
``u_gate_s5``           149 64.9% ``s3_photon``                           S5 word, total, pixel, ``s5_parts``
``u_gate_history1``     142 64.9% ``s5_write``                            write history 1
``u_gate_history2``     142 64.9% ``history1_valid``                      write history 2
``u_gate_address``       18 12.1% ``issue || issue_pipe[1]``              ``address_1``, ``address_2``
``u_gate_x1``           242  6.0% ``issue_pipe[4]``                       X1 widths, lower boundaries, counts, flags
``u_gate_x2``            28  6.0% ``x1_valid``                            ``x2_no_wider``
``u_gate_x3``            16  6.0% ``x2_valid``                            ``x3_first``, ``x3_second``
``u_gate_first``         29  6.0% ``quotient_valid && !quotient_tag[17]`` first return
``g_stage[s].u_gate``   658 12.1% ``valid[s]`` (``in_valid`` at s = 0)    divider stage s+1, 12 gates
``g_entry[i].u_gate``   424  0.8% ``push && write_pointer == i``          result queue entry i, 8 gates
===================== ===== ===== ======================================= ============================================

``access_read`` and ``s2_read`` are new flags that carry ``s1_read`` down the
pipeline. A frame-start marker keeps its timestamp, which sets the step in S3.
The pixel update is combinational and has no registers.

The remaining 369 flops stay on the free clock for these reasons.

* Valid, type and bypass flags of S0 to S5, both history valid bits,
  ``ev_ready``, the extractor's issue and X pipes and the divider's valid
  bits must load a zero in every cycle to drop a slot.
* ``s2_word`` (128) ends the SRAM read path, which has 0.57 ns left, and its
  leaf buffers are the ones beside which the SRAM clock pins are hung, so a
  gate there would take the SRAM clocks behind it.
* The extractor's ``active``, ``issued_all``, ``next_pixel``, ``gap`` and
  ``outstanding``, and the result port's pointers, ``fill``, ``res_valid``
  and ``acknowledge`` count in most cycles of an extraction, and
  ``outstanding`` and ``fill`` also count on ``taken`` after the extractor is
  done.
* Registers with an asynchronous clear (``step``, the initializer,
  ``request``, ``hold_pixel``, both reset synchronizers), 33 flops. In silicon
  a closed gate does not stop the clear, but a simulation from a random start
  can begin with the reset already low and then clears them only at a clock
  edge. The bench's ``reset_random`` run failed so with them gated.
* ``hold_data`` (62) and ``res_data`` (62). Their loads are decided across
  the clk_core and clk_half crossing (``taken`` waits for ``acknowledge``,
  ``load`` for ``request``). A gate there would time a crossing into a gate's
  clock pin, which lies ahead of the registers' leaves, and the crossing
  match is measured between registers only.

Hazards
~~~~~~~

Each gated register is read only when its stage or entry is valid, so a load
skipped in an invalid cycle changes no output. Every enable is the OR of all
load conditions of its registers (``s1_pixel`` loads from the extractor or
from S0, and both are in its enable). X2 and X3 load in every cycle in release
1.2 but only change when X1 does, which loads only at the edge that sets
``x1_valid``. ``address_1`` also loads one cycle after the issue, which is
harmless because it is not read again before the next issue.

After a reset release every pipeline and extractor gate is closed, because
their enables are valid bits that the reset clears, and nothing is in flight.
During shift ``scan_en`` opens every gate. When ``scan_en`` falls, each latch
takes its functional enable in the next low phase, so capture sees the
functional gating. Every enable is formed from registers on the gate's own
clock and from ports, so no enable crosses between clocks.

The latest enables are ``ev_valid && ev_ready`` (the port arrives 4.0 ns
after the mean clock, which leaves about 3 ns for the AND, the wire and the
gate's setup at the slow corner) and the result queue entries' write pointer
compare. The others are register outputs through one or two gates.

SRAM access
~~~~~~~~~~~

With ``NUM_BINS`` = 8, SRAM 0 holds ``b[0]``, ``b[1]`` and the low 8 bits of
``b[2]``, SRAM 1 the rest of ``b[2]``, ``b[3]``, ``b[4]`` and the low 4 bits
of ``b[5]``, SRAM 2 the rest of ``b[5]``, ``b[6]``, ``c[0]``, ``c[1]`` and
the low 2 bits of ``c[2]``, and SRAM 3 the rest of ``c[2]``, ``c[3]`` to
``c[7]`` and ``halved``. The rules are written per field and bit, so they hold
for any ``NUM_BINS`` from 5 to 8. At 5 and 6 SRAM 3 holds no field and is
never read or written by an event.

An event writes SRAM m only if a field with bits in part m may change. Count
``c[k]`` changes when the photon hits bin k, every count and ``halved`` when
the bin saturates, and ``b[k]`` when the boundaries move and the photon hits
bin k or k+1. The four flags are formed in S4 from the bin select, the move
and the saturate signal beside the boundary select, and loaded into
``s5_parts`` with the word. A field that spans two SRAMs marks both, and a
boundary that moves by 0 is still written. The initializer and the
extractor's write-back of the initial word write all four SRAMs.

A skipped part is still correct in its SRAM. Each SRAM part equals that part
of the newest word written to its pixel. A younger event on the same pixel
takes the older word from the pipeline, so a part that it leaves alone equals
the older word's part, which the older write has put into the SRAM, or left
there, one or more edges earlier. Writes land in order, one per cycle.

A photon's read is skipped when an older photon on the same pixel is one to
four slots ahead, because the S4 bypass or the S3 select then replaces the
whole word. In the younger event's S1 cycle those events sit in the access
stage (distance 1), S2 (2), S3 (3) and S5 (4), and the read enable is
``s1_read && !s1_forwarded`` with four 9-bit compares on registers. In S3 the
same events are found in S3 (bypass), S5, write history 1 and 2, so the stale
``s2_word`` is never selected. The undefined read at distance 4 no longer
occurs. The extractor's reads are never skipped.

Accesses of ``u_slice0`` over the workload run:

========= ====== ====== ====== ====== ================
SRAM      Reads  Reads  Writes Writes Changed words
          1.2    1.3    1.2    1.3    (lower bound)
========= ====== ====== ====== ====== ================
0         12,022  7,317 12,530  6,930  6,484
1         12,022  7,317 12,530  8,541  6,793
2         12,022  7,317 12,530  8,929  8,466
3         12,022  7,317 12,530  9,837  8,081
========= ====== ====== ====== ====== ================

The writes include 512 from the initializer and 1,024 extractor write-backs.
Release 1.2 also met 928 read-write collisions per SRAM, 1.3 none. Flags from
the bin select alone, without the move, would cost 1,508 more writes.

Expected saving
~~~~~~~~~~~~~~~

A quiet ``sg13g2_sdfrbpq_1`` takes about 2.7 uW from its clock pin at
125 MHz (typical Liberty), and the leaf buffers that drive it about 1.4 uW.
Weighted by each gate's closed share, 1,500 flops lose their edges on average,
which saves about 4 mW of flip-flops and 2 mW of tree. The SRAM accesses above
save about 7 mW of the 20.9 mW, scaled from the Liberty energies to the
measured release 1.2 figure. The slice is therefore expected near 27 mW, and
without the SRAM saving it would miss the goal. The 33 gates take 1,018 um2,
and the removed load multiplexers give back more.


Top
---

Release 1.3 cuts the top's own power by gating the clock of registers that
load rarely. Each gate is an ``edh_clock_gate`` (one ``sg13g2_slgcp_1``) in
the module that holds its registers, with ``scan_en`` as its test enable, so
that shift clocks every flip-flop. The enable is formed in cycle n, and the
gate passes the edge that ends cycle n, which is exactly the edge at which the
registers loaded under the same condition in release 1.2. No logic is placed
on a clock net, and the divider's three gates are unchanged.

Gated registers
~~~~~~~~~~~~~~~

A gate of registers with an asynchronous reset is also open while the
synchronized reset of its domain is asserted (``|| !rst_n`` below). Two-state
bench and gate-level runs apply a clear that is low from time 0 only at a
clock edge, so a register behind a closed gate would leave reset with a
random value. In silicon the extra edges fall on registers held in reset.

================ ============== ========================================= ====== ==========
Unit             Registers      Enable (cycle n, edge n+1)                Gates  Flip-flops
================ ============== ========================================= ====== ==========
event FIFO       entry e        ``entry_write[e]``                        64     23 x 64
lane input       ``head_data``  ``push``                                  4      21 x 4
configuration    registers      ``config_write || !rst_n``                1      121
configuration    working copy   ``frame_load || !rst_n``                  1      122
result collector bank count k   ``bank_write[k] || frame_complete ||      2      11 x 2
                                !rst_n``
result buffer    output entry   ``(advance && (spare_valid ||             1      65
                                read_pending)) || !rst_n``
result buffer    spare entry    ``(read_pending && (spare_valid ||        1      65
                                !advance)) || !rst_n``
================ ============== ========================================= ====== ==========

The output entry ``host_data`` and ``host_last``, and
the spare entry ``spare_data`` and ``spare_last``. The FIFO is gated by entry,
because each entry is written at most once in several cycles. Inside a gated
block no condition is left that the enable implies.

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

=================== ============================================ ========================
Unit                Registers                                    Reason
=================== ============================================ ========================
event FIFO          pointers, ``count``, ``frame_parity``        enabled 65% of edges,
                                                                 ``pop`` is late
lane input          ``head_kind``, ``ev_ready``                  load every cycle
crossbar            queue head, ``frame_open``, read pointer,    14 flip-flops, most
                    ``quiet_count``                              load every cycle
shot sequencer      every register                               enables would cross
                                                                 from clk_core and
                                                                 clk_half to clk_qtr
result collector    ``turn``, ``frame_done_parity``              3 flip-flops
result buffer       drain control, ``issue_pixel``               few, busy in a drain
clock divider       ``div_count``, ``phase_qtr``                 count every cycle
pass-through        three stages                                 a bus with no valid
reset synchronizers both stages                                  must see every edge
=================== ============================================ ========================

Result SRAMs
~~~~~~~~~~~~

Bank k is enabled (``A_MEN``) only in a cycle that writes a result or reads a
word for the drain, ``bank_write[k] || read_enable[k]``, and ``A_WEN`` is
``bank_write[k]``. A read is issued only when its word will find a free entry
in the two-entry output buffer (occupancy below 2, or 2 with a pop in the same
cycle), so each word of a frame is read exactly once, also after a stall of
``host_ready``. Release 1.2 already follows this rule, and release 1.3 keeps
it. The SRAM clocks stay ungated. An edge with ``A_MEN`` low costs 0.44 pJ
(``!A_MEN & !A_WEN & A_REN``, typical Liberty), 27 uW per bank, which does
not pay for a gate at the macro's clock pin and the hold margin it takes.

Late enables
~~~~~~~~~~~~

An enable must settle before its gate's clock rises, less the gate's setup
(0.1 to 0.3 ns at the slow corner) and the setup uncertainty. The gate's
clock is earlier than its leaves, which takes a little more. Synthesis with
ideal clocks gives a worst enable slack of 2.22 ns (a FIFO entry, from a lane
head) and 2.91 ns for ``push``.

================== ================================== ======================
Enable             Late input                         Budget before setup
================== ================================== ======================
``push``           ``ev_valid``, ``ev_data`` ports    8 - 3.5 - 0.24 = 4.26 ns
``entry_write``    crossbar ranks and marker room     8 - 0.24 = 7.76 ns
output, spare      ``host_ready`` port (6.9 ns)       16 - 6.9 - 0.48 = 8.62 ns
``bank_write[k]``  slice ``res_valid`` (clk_half)     16 - 0.48 = 15.52 ns
================== ================================== ======================

Hazards
~~~~~~~

Reset release
   Every gated register either has an asynchronous reset or holds data that
   is not used before it is written (FIFO entries, ``head_data``,
   ``spare_data``). The gates with a reset are open during reset and at the
   release edge R, at which the registers still see the reset. From R+1 on
   they are closed until their first load and hold their reset values. The
   enable takes the synchronized reset of its own domain, so in mode func
   no raw reset reaches a gate.
scan_en falling
   The gate latches ``enable || scan_en`` while its clock is low, so the
   capture edge after ``scan_en`` falls uses the functional enable.
Load conditions
   Each gated register loaded under one condition in release 1.2, and its
   enable is that condition or its union over the group, so no load is lost.
Working copy at Q+2
   ``frame_load`` is ``place_start``, formed in the cycle before Q+2 from the
   queue head registers loaded at Q+1 and the FIFO levels, so the copy loads
   at Q+2 and at no other edge. A configuration word taken at Q is written at
   Q+1 and is in the copy at Q+2.
Mask and gate guard
   ``mask0`` to ``mask3`` and ``gate_guard`` are configuration registers, and
   ``mask_enable``, ``mask_pixel`` and ``guard_enable`` belong to the working
   copy, so they load under the same gates and at the same edges.
FIFO read side
   The head is read from the entry outputs through the 16-way multiplexer,
   and the pointers, count and frame-marker hold stay ungated, so reads are
   as in release 1.2. The ready rule keeps a write away from a held entry.

Expected saving
~~~~~~~~~~~~~~~

In the workload run (16,945 clk_core edges, two frames) a FIFO entry's gate
passes 688 edges (4.1%), a lane head's 11,016 (65%), the registers' 17 and the
working copy's 14 (reset included), a bank count's 2,052 of 8,467 clk_half
edges (24%), the output entry's 4,098 (48%) and the spare entry's 2. Each bank
takes 2,048 writes and 2,048 reads, as in release 1.2. A scan flip-flop's
clock costs 0.021 pJ a cycle with its data unchanged (2.64 uW at clk_core) and
a gate's 0.0145 pJ (1.81 uW), so the FIFO entries save about 1,472 x 2.64 uW x
0.959 - 64 x 1.81 uW = 3.6 mW, the registers and working copy 0.6 mW, and the
leaves behind closed gates about 1.8 mW of the 4.4 mW tree. The 74 new gates
take 2,280 um2 (30.8 um2 each), and the gated registers lose their hold
multiplexers.


Clock tree through the gates
----------------------------

The gates are placed by the placer beside the registers that they drive, and
the tree builder treats each gate as a sink of its clock's tree and its output
as the root of a subtree. The gated subtrees are balanced against the free
branches by the tree builder with the released tree settings. Inside the
slice most clk_core leaves now lie behind a gate and its subtree, so the
slice's own mean clk_core arrival rises from 1.1 to 1.8 ns at the slow corner,
and the insertion at the slices, measured flat, from 2.4 to 3.3 ns, inside
the 5.1 ns limit. Skew is held to 0.5 ns within a slice and 0.8 ns across the
block. clk_half has no gate in the slice, so its tree is shorter than
clk_core's by more than buffers at its root can add. Its root is therefore
delayed with delay cells to meet clk_core, after its leaves are split over
two buffers to keep the port within the fanout limit. The 0.4 ns match at
each crossing is measured between registers by the same project scripts as
before. A crossing that ends at a gate's enable is shown apart with its setup
slack, because the gate's clock pin lies ahead of the registers' leaves.

A gate's clock pin lies upstream of its registers by the subtree's delay,
about 0.3 to 0.8 ns, so the clock gating check takes that much from the
enable's setup budget and adds it to its hold margin. Setup is checked at the
slow corner and hold at the fast corner, as for every other register. The
enables that come from a port (the slice's event register, the top's lane
heads, the result stream and the host drain) are the latest. Their budgets are
given per level above. In the layouts the worst gating setup is 2.1 ns in the
slice and 1.2 ns at the top (an enable from an event input), and the worst
gating hold 0.24 and 0.34 ns at the fast corner (power run record).

Spare cells designed in
-----------------------

Release 1.3 carries the cluster contents of release 1.2 (Spare cells and
metal-only changes), placed with the design. The clusters are placed and fixed
after the macros, the pins and the grid and before global placement, so the
placer fills around them, and they are not added after routing. The logic is
not placed yet, so their centres serve every place where a cell can go: a
k-means of points every 10 um along the free rows, each centre moved to the
nearest window with room for a whole cluster, then a local search over windows
on a 40 um grid that first shortens the longest way from a point to a cluster
and then the mean. The pitch derivation of release 1.2 stands, so every logic
cell should lie within about 300 um of a cluster. The slice keeps 7 clusters.
Along the top's band of about 2,420 by 380 um a cluster on the centre line
reaches about 110 um past each long edge, so 8 clusters leave the corner cells
at least 341 um away, and the top takes 9. The rows under the result banks
hold logic (2,414 cells in release 1.2) and take flatter windows of four rows
by 60 um, since the square window of eight rows does not fit there. The
pass-through's fences are the only region without a cluster, because they
hold the three register stages of a bus that only the neighbouring block
defines, with no logic to change.

The base state is that of release 1.2. A spare flip-flop has D, scan input,
scan enable and clock tied low and its reset tied high, and the scan shift
check accepts a flip-flop off the chains only with all five of these pins in
that state. The chain stitch leaves the ``spare_`` flip-flops out and follows
a register's clock through any clock gate to the divider's gates.

Goals
-----

The goals are 34.0 mW for the slice and 157.0 mW for the top, each 15% below
release 1.2. The top counts four slices at their own power, so with slices
near 27 mW and about 6 mW less of its own logic it is expected near
4 x 27 + 24.75 - 6 = 127 mW. The measured figures are in the power run
record.


Planned and measured size
=========================

The plan's first cell estimates (23,000 for a slice, 22,000 for the top,
about 114,000 placed) are more than twice what synthesis gives at the largest
allowed ``NUM_BINS``. Nothing is added to reach them and no function is cut.
The planned size was therefore corrected to the synthesized one, 10,400 cells
for a slice and 12,300 for the top, and the sign-off limits set twice these
counts (21,000 and 25,000 cells). The slice is bounded by its four SRAMs rather than by its logic,
and the outline above is derived from the measured cell area. In run
``release`` synthesis gives 10,408 cells for a slice and 12,274 for
the top, and the layouts place 13,402 cells in each slice and
15,398 at the top, 69,006 in all. The size record gives the count at
each ``NUM_BINS`` with the run that made it.


Six-bin derivative
==================

Release 1.4 is the block at ``NUM_BINS`` = 6 for a chip that needs less
histogram depth. The pixel word then fits in 96 bits, so each slice holds
three 512x32 two-port SRAMs instead of four, 14 macros in all, and both levels
are laid out again on smaller outlines. The function, the ports, the clocks
and modes and every target of the requirements other than the bin count and
the SRAM count are those of release 1.3. The slice's default for
``NUM_BINS`` becomes 6 and the top still instantiates the slice with no
override. The slice derives its SRAM count from the word width, so the
netlist holds exactly three SRAMs and does not rely on synthesis removing an
unread one.

Word and SRAMs
--------------

With N = 6 the word holds five boundaries of 12 bits and six counts of
5 bits (90 bits), the ``halved`` bit at bit 90 and five unused bits, which
are written as zero and never read. The slice sizes the word as
``USED_BITS`` = 12(N-1) + 5N + 1 = 91 bits rounded up to whole SRAMs,
``PARTS`` = 3 and a word of 96 bits. SRAM m holds bits ``[32m+31:32m]`` as
before.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 14

   * - Field
     - Bits
     - SRAM
     - Initial value
   * - ``b[0]``
     - [11:0]
     - 0
     - 682
   * - ``b[1]``
     - [23:12]
     - 0
     - 1365
   * - ``b[2]``
     - [35:24]
     - 0 and 1
     - 2048
   * - ``b[3]``
     - [47:36]
     - 1
     - 2730
   * - ``b[4]``
     - [59:48]
     - 1
     - 3413
   * - ``c[0]``
     - [64:60]
     - 1 and 2
     - 0
   * - ``c[1]`` to ``c[5]``
     - [69:65] to [89:85]
     - 2
     - 0
   * - ``halved``
     - [90]
     - 2
     - 0
   * - unused
     - [95:91]
     - 2
     - 0

The access rule of release 1.3 (SRAM access) is written per field and bit, so
it carries over unchanged. For three parts it gives the following write
flags, formed in S4 and carried in ``s5_parts``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - SRAM
     - Fields
     - Written by a photon when
   * - 0
     - ``b[0]``, ``b[1]``, low 8 bits of ``b[2]``
     - the boundaries move and the photon hits bin 0, 1, 2 or 3
   * - 1
     - high 4 bits of ``b[2]``, ``b[3]``, ``b[4]``, low 4 bits of ``c[0]``
     - the boundaries move and the photon hits bin 2, 3, 4 or 5, or it hits
       bin 0, or the bin saturates
   * - 2
     - high bit of ``c[0]``, ``c[1]`` to ``c[5]``, ``halved``
     - always, since every count has a bit in it

A marker writes nothing. The initializer and the extractor's write-back of
the initial word write all three SRAMs. Reads take the whole word from the
three SRAMs with one read enable, ``s1_read && !s1_forwarded``, as in
release 1.3, and the extractor's reads are never skipped. Forwarding works on
whole words and is unchanged: the bypass, S5 and the two write-history
registers hold 96-bit words, and a part that an event leaves alone equals the
older word's part by the argument of SRAM access.

Extraction at six bins
----------------------

The extractor forms six widths, ``w[5]`` from ``b[4]`` to 4096, and the same
first and second returns over six bins: ``i`` is the narrowest bin, and ``j``
the narrowest among the bins with ``|k - i| > 1`` (at least three of the six
qualify, so ``j`` always exists). The pairwise width compares fall from 28 to
15. Centers, confidences, flags and the 62-bit result word are unchanged, and
so are the ports. The extraction reads one pixel every fourth clk_core cycle,
the rate at which its bank of the result buffer takes the results of two
slices, so it still takes 2,048 clk_core cycles plus the pipeline latency,
which the bin count does not change. The drain of
a frame's 2,048 results is the top's and takes 2,048 clk_half cycles, as in
release 1.3. The benches' figures ``extract_cycles``, ``drain_cycles`` and
``events_per_kcycle`` are checked at six bins against the same limits.

The model's ``NUM_BINS`` becomes 6 with the slice's, and every bench value
that follows from the bin count (the initial boundaries, the bins of the step
probes, the timestamps at the boundaries) is derived from ``NUM_BINS``. The
slice bench's replay of slice 0's traffic is recorded again at six bins by
its generator into a file of its own, since the extractions and the
back-pressure that shape it depend on the bin count.

Outline
-------

The outline follows the rules of release 1.0 (Area and outline). The slice's
core less its SRAMs, their halos and the channel must hold the cells at 62% at
the start of placement, and the die, two slices and the 40 um channel plus
2 x 10 um wide and two slices, the spine and 2 x 10 um high, must come near
1.2:1.
The arithmetic uses these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - 1.4 slice after synthesis
     - 7,287 cells, 159,718 um2 (release 1.3: 8,743 cells, 183,334 um2)
   * - growth from synthesis to the start of placement in release 1.3
       (scan, tie cells, spare clusters)
     - 244,318 / 183,334 = 1.333
   * - 1.4 cell area at the start of placement, estimated
     - 159,718 x 1.333 = 212,900 um2
   * - placeable area needed at 62%
     - 343,400 um2
   * - SRAMs with their halos (4 um, 12 um on the pin edge, clipped at
       the core's edges)
     - 159,803 + 160,730 + 159,803 = 480,336 um2
   * - channel between the turned SRAM's pin edge and the spine-edge SRAM,
       less the halos
     - 24 x 232 = 5,600 um2
   * - core area
     - about 829,300 um2

The top's cells at the start of placement take 227,870 um2 in release 1.3,
and its RTL is unchanged, so the spine must offer 367,500 um2 at 62%. The
banks, their halos and the 20 um strip take 616,700 um2 of the spine in
release 1.3 and are the same in release 1.4. With the die width
``D = 2 x slice width + 60`` the spine's height is then about
``(367,500 + 616,700) / (D - 20)``. A core of about 1,125 x 737 um gives a
slice die of about 1,126 x 739 um, a die width of about 2,312 um, a spine of
about 429 um and a die height of about 2 x 739 + 429 + 20 = 1,927 um, an
aspect of 1.20:1 and about 4.46 mm2 against 5.381 mm2.

The outline script (Floorplan scripts) makes this sum exact on whole sites
and rows, with the cell areas measured on trial placements of the six-bin
sources (213,497 um2 in the slice, 228,056 um2 at the top). It also counts the
three pass-through fences of the spine as taken together with the
14,098 um2 of registers that they hold. The cells outside the fences then
start at 61.1% and the rows under the result banks have room for the logic
that the banks' pins need. Without this the spine of the first estimate held
its cells at 61.8% as a whole but at 77% outside the fences, against 68% in
release 1.3, and the rows under the banks filled to 88%. The spine therefore
grows to 461.16 um, which takes the die above the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3
     - Release 1.4
   * - slice core (um)
     - 1,254.72 x 835.38
     - 1,136.16 x 729.54
   * - slice die (um)
     - 1,255.68 x 837.06
     - 1,137.12 x 731.22
   * - slice die area (um2)
     - 1,051,080
     - 831,485
   * - slice placeable area, utilization at start
     - 402,466 um2, 60.7%
     - 344,434 um2, 62.0%
   * - port pocket
     - 270 um
     - 150.9 um
   * - spine height
     - 398.44 um
     - 461.16 um (122 rows)
   * - top utilization at start, outside the fences
     - 68%
     - 61.1%
   * - top die (um)
     - 2,571.36 x 2,092.56
     - 2,334.24 x 1,943.60
   * - top die area
     - 5.381 mm2
     - 4.537 mm2
   * - aspect
     - 1.229:1
     - 1.201:1

The die of 4.537 mm2 lies within the 4.8 mm2 that the plan allows without a
further reason and within the chip's 7 mm2.

Floorplan and data flow
-----------------------

The slice keeps the pinwheel of release 1.3 less its east column. In the
slice's own frame (R0, spine edge south) the three SRAMs stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - SRAM
     - Place
     - Orientation
     - Pin edge faces
   * - west side, turned
     - west edge, south end
     - R90
     - east
   * - spine edge
     - south edge, 40 um east of the turned SRAM
     - MX
     - north
   * - far edge
     - north edge, east end
     - R0
     - south

The three pin edges face a central band about 290 um high between the
spine-edge and far-edge SRAMs, where the S2 registers line the pins and S3,
S4 and S5 sit. The read into ``s2_word``, the slice's worst setup path in
release 1.3, therefore stays as short as before, and the same-pixel loop lies
inside the band. The port pocket lies on the spine edge east of the
spine-edge SRAM, 20 um clear of it and of the slice's corner, about 151 um
wide, with the whole east strip above it up to the far-edge SRAM for the port
registers and the result port. The top turns the slices as in release 1.3,
so the four pockets meet at the spine's centre beside the channel.

The top's pins keep their edges: lanes, ``clk_core`` and ``rst_n`` north and
host, shot timing, phase and test south, each over the channel between the
west and east slices, and the pass-through west to east through its three
stages at the spine. The pin places are derived from the new outline. The
grids are those of release 1.3 on the new outlines: the slice's Metal5
straps across and along its SRAMs and its TopMetal1 supply pins, and the
top's TopMetal2 straps over the whole die.

The spare clusters keep the pitch of release 1.2, so every logic cell lies
within about 300 um of a cluster. A slice of about 0.83 mm2 at the pitch of
seven clusters in 1.05 mm2 needs six, and the shorter spine takes one cluster
fewer than the nine of release 1.3 only if the spare check's largest distance
stays within 300 um.

Floorplan scripts
-----------------

Release 1.3 and release 1.4 are built by the same floorplan, pin and grid
scripts with different inputs. The macro script places the SRAMs of the
netlist by their count, four in the pinwheel of release 1.3 and three as
above. The pocket is found from the spine-edge SRAM, the top's slice places
from the slice's own size, and the top's pins from the die. Release 1.3 keeps
the outline, pins and pin order of release 1.2, which its sign-off holds
frozen, so its inputs are those figures and its layouts do not change.
Release 1.4 takes its outline from the outline script, which derives it from
the SRAM count and footprint, the halos and channel, the cell area at the
start of placement and the 62% utilization.
