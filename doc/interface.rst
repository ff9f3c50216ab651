======================
Silchar-EDH interface
======================

The histogrammer ``edh_top`` takes photon events from four TDC lanes on
clk_core, sends shot timing to the laser driver and the TDCs on clk_qtr, and
returns one result word per pixel and frame to the host on clk_half. A
74-bit bus of another block passes through it on clk_pt. Inside, each of the
four ``edh_slice`` partitions takes events on clk_core and returns results on
clk_half. The behaviour behind these ports, the clocks and the resets are
described in the specification (Silchar-EDH adaptive histogrammer).


Conventions
===========

A valid/ready port transfers a word at a rising edge of its clock at which
valid and ready are both high. The design holds its own valid and data
stable from the moment valid rises until the transfer, and expects the same
of the TDC lanes. Ready may rise or fall in any cycle.

Budgets are the input and output delays in mode func at the slow corner. They
count from the mean arrival of their clock over every register of the block,
the slices' registers included (specification, section Clocks, Port
reference). Each input is driven
by ``sg13g2_buf_4`` and each output drives 20 fF.

The host and shot interfaces change only at the clk_core edges that
``phase_half`` and ``phase_qtr`` mark. ``phase_half`` is high in the clk_core
cycle that ends at a rising edge of clk_half, and ``phase_qtr`` in the
clk_core cycle that ends at a rising edge of clk_qtr. A receiver on clk_core
thus sees a host transfer at the clk_core edge that ends a cycle in which
``phase_half``, ``host_valid`` and ``host_ready`` are high, and it sees
``shot_sync`` sampled only at the edges that end a cycle with ``phase_qtr``
high.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 13 46

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 125 MHz. Carries scan_clk in mode shift.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Reset of the clk_core, clk_half and clk_qtr domains, active low.
   * - ``ev_valid``
     - in
     - 4
     - clk_core
     - 3.5 ns in
     - Bit i: lane i offers a word.
   * - ``ev_data``
     - in
     - 104
     - clk_core
     - 3.5 ns in
     - Lane word of lane i at ``[26i+25:26i]``.
   * - ``ev_ready``
     - out
     - 4
     - clk_core
     - 3.5 ns out
     - Bit i: lane i can take a word. From a register.
   * - ``clk_pt``
     - in
     - 1
     -
     -
     - Pass-through clock, 100 MHz, asynchronous to the others. Carries
       scan_clk in mode shift.
   * - ``rst_pt_n``
     - in
     - 1
     - async
     -
     - Reset of the pass-through, active low.
   * - ``pt_in``
     - in
     - 74
     - clk_pt
     - 5.0 ns in
     - Pass-through input, west edge.
   * - ``pt_out``
     - out
     - 74
     - clk_pt
     - 4.5 ns out
     - ``pt_in`` delayed by exactly three clk_pt stages, east edge.
   * - ``host_valid``
     - out
     - 1
     - clk_half
     - 6.9 ns out
     - A result word is on ``host_data``. From a register.
   * - ``host_data``
     - out
     - 64
     - clk_half
     - 6.9 ns out
     - Host word. From registers.
   * - ``host_ready``
     - in
     - 1
     - clk_half
     - 6.9 ns in
     - The host takes the word.
   * - ``shot_fire``
     - out
     - 1
     - clk_qtr
     - 12 ns out
     - Laser fire, one clk_qtr cycle per shot.
   * - ``shot_gate``
     - out
     - 1
     - clk_qtr
     - 12 ns out
     - TDC gate window.
   * - ``shot_group``
     - out
     - 1
     - clk_qtr
     - 12 ns out
     - High with the ``shot_fire`` of the first shot of a group.
   * - ``shot_frame``
     - out
     - 1
     - clk_qtr
     - 12 ns out
     - High with the ``shot_fire`` of the first shot of a frame.
   * - ``shot_sync``
     - in
     - 1
     - clk_qtr
     - 12 ns in
     - Frame start request.
   * - ``phase_half``
     - out
     - 1
     - clk_core
     - 3.5 ns out
     - Phase of clk_half, as defined under Conventions. From a register.
   * - ``phase_qtr``
     - out
     - 1
     - clk_core
     - 3.5 ns out
     - Phase of clk_qtr. From a register.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan enable, 0 in mode func and 1 in mode shift.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Test mode, 0 in mode func and 1 in mode shift.
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - 12 ns in
     - Chain inputs. Bits ``[4s+3:4s]`` feed slice s, ``[19:16]`` the top's
       own chains.
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - 12 ns out
     - Chain outputs, in the same order. Tied low in the RTL.

The scan budgets apply in mode shift only and are 30% of the scan_clk period.


Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 13 46

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - clk_core from the top's tree.
   * - ``clk_half``
     - in
     - 1
     -
     -
     - clk_half from the top's divider.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - The top's ``rst_n`` pin. Synchronized inside on each clock.
   * - ``ev_valid``
     - in
     - 1
     - clk_core
     - 4.0 ns in
     - The FIFO offers a slice event word.
   * - ``ev_data``
     - in
     - 24
     - clk_core
     - 4.0 ns in
     - Slice event word.
   * - ``ev_ready``
     - out
     - 1
     - clk_core
     - 5.0 ns out
     - The slice takes the word. From a register.
   * - ``res_valid``
     - out
     - 1
     - clk_half
     - 10.0 ns out
     - A result word is on ``res_data``. From a register.
   * - ``res_data``
     - out
     - 62
     - clk_half
     - 10.0 ns out
     - Slice result word. From registers.
   * - ``res_ready``
     - in
     - 1
     - clk_half
     - 8.0 ns in
     - The collector takes the word.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - As at the top.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - scan_clk
     - 12 ns in
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - scan_clk
     - 12 ns out
     - Chain outputs. Tied low in the RTL, stitched after synthesis.

The slice registers every functional port. The top's side of each boundary
path carries the FIFO read mux or the collector's arbitration and the wire
from the spine center. The event inputs give the top 4.0 ns and ``ev_ready``
5.0 ns of the clk_core period. On clk_half the result outputs give the top
10.0 ns of the 16 ns period, and ``res_ready``, which enables all of the
slice's result registers, is split evenly at 8.0 ns.

``ev_ready`` is low while the slice is in reset, while the initializer runs
after each release, and from the cycle after a frame marker is taken
until the 512th result has entered the slice's eight-entry result queue.
Otherwise it is high, and the slice takes one word per cycle. Up to ten
results can therefore still be on their way to ``res_`` when events of the
next frame are taken: eight in the queue, one in the result port's hand-off
register and one on ``res_data``. Events cannot change them. The slice sends
512 results per frame, one per pixel in ascending local order, and it can
send one every second clk_half cycle.
``res_ready`` may be low in any cycle, and the slice then holds its word.


Word formats
============

Type codes
----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 42 36

   * - Code
     - Name
     - On a lane
     - On the slice ``ev_`` port
   * - 0
     - PHOTON
     - Photon, on any lane.
     - Photon.
   * - 1
     - EOG
     - End of gate, on each lane.
     - Never.
   * - 2
     - CONFIG
     - Register write on lane 0. Taken and dropped on lanes 1 to 3.
     - Never.
   * - 3
     - GROUP
     - Taken and dropped.
     - Group marker.
   * - 4
     - FRAME
     - Taken and dropped.
     - Frame marker.
   * - 5
     - START
     - Reserved. Taken and dropped.
     - Frame-start marker.
   * - 6, 7
     - reserved
     - Taken and dropped.
     - Never.

Lane word
---------

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Bits
     - PHOTON
     - EOG
     - CONFIG
   * - [25:15]
     - Global pixel, 0 to 2047.
     - Ignored.
     - Register address in [18:15]. [25:19] ignored.
   * - [14:3]
     - Timestamp, 250 ps LSB.
     - Ignored.
     - Register value.
   * - [2:0]
     - 0
     - 1
     - 2

A photon of pixel ``p`` goes to slice ``p[1:0]`` with local index
``p[10:2]``. Each lane sends exactly one end-of-gate word after the last
photon of each gate window, also when it had no photon in that window. A lane
that has taken an end-of-gate word while the frame is open takes no further
word until the gate completes: its ``ev_ready`` is low from the edge that took
the word until the edge after the gate completes. Photons and end-of-gate
words taken while the frame is closed are dropped, and the lanes stay ready
for them. From release 1.1 a photon of a masked pixel is dropped too (section
Hot-pixel mask). The frame window, the exact ``ev_ready`` rule and the longest gap
that a TDC lane may leave within a gate are given in the specification (Event
path).

Slice event word
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 18 30

   * - Bits
     - Photon
     - Group marker
     - Frame marker
     - Frame-start marker
   * - [23:15]
     - Local pixel, 0 to 511.
     - 0
     - 0
     - 0
   * - [14:3]
     - Timestamp.
     - 0
     - 0
     - Initial step of the frame.
   * - [2:0]
     - 0
     - 3
     - 4
     - 5

Each frame reaches a slice as a frame-start marker, the frame's photons with
a group marker at the end of each group but the last, and a frame marker.
The frame-start marker sets the slice's step, each group marker halves it
(down to 1), and the frame marker starts the extraction and leaves the step
unchanged.

Host word and slice result word
-------------------------------

The slice result word (62 bits) holds the local pixel in ``[61:53]`` and the
fields of host word bits ``[52:0]`` in ``[52:0]``. The collector forms the
host word by putting the global pixel ``{local, slice[1:0]}`` in
``[63:53]``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:53]
     - Global pixel, 0 to 2047.
   * - [52:50]
     - Bin index of the first (narrowest) return.
   * - [49]
     - ``halved``. The pixel's counts were halved at least once this frame.
   * - [48]
     - ``active``. The pixel received at least one photon this frame.
   * - [47:36]
     - Center of the first return.
   * - [35:24]
     - Confidence of the first return.
   * - [23:12]
     - Center of the second return.
   * - [11:0]
     - Confidence of the second return.

The specification (Peak extraction) defines the centers and confidences.


Configuration registers
=======================

A CONFIG word on lane 0 writes the 12-bit value to the register at its
address. Writes to other addresses are ignored, and there is no read-back.
The registers feed a working copy, which loads two clk_core cycles after the
sequencer starts a frame, two clk_core cycles before the frame's first
``shot_fire``. A frame runs
on the registers as they stand at its start, so the first frame after reset
runs on the configuration written before it, and reset values for registers
that were not written. The edge at which a write starts to count is given in
the specification (Frame sequence and throughput, Frame start).

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Addr
     - Name
     - Reset
     - Meaning
   * - 0
     - ``shot_period``
     - 64
     - clk_qtr cycles from one ``shot_fire`` to the next. 0 stands for 4096.
   * - 1
     - ``gate_delay``
     - 2
     - clk_qtr cycles from ``shot_fire`` to the first cycle of ``shot_gate``.
   * - 2
     - ``gate_length``
     - 32
     - clk_qtr cycles for which ``shot_gate`` is high, cut short at the end of
       the shot period. With 0 the gate has no high cycle but still counts
       and ends.
   * - 3
     - ``shots_per_group``
     - 4
     - Shots (gates) per group. 0 stands for 4096.
   * - 4
     - ``groups_per_frame``
     - 2
     - Groups per frame. 0 stands for 4096.
   * - 5
     - ``initial_step``
     - 256
     - Step of the frame, carried in the frame-start marker.
   * - 6
     - ``gate_guard``
     - 0
     - Gate guard (release 1.2). Bit 0 set closes ``shot_gate`` in the last
       clk_qtr cycle of every shot period. Bits 11:1 are ignored.
   * - 8 to 11
     - ``mask0`` to ``mask3``
     - 0
     - Hot-pixel mask entries (release 1.1). Bit 11 enables the entry, and
       bits 10:0 hold a global pixel.

Release 1.0 has no mask registers and ignores writes to addresses 8 to 11.
Releases 1.0 and 1.1 ignore writes to address 6.

Hot-pixel mask
--------------

The mask entries join the working copy, so an entry whose CONFIG word lane 0
takes at or before the clk_qtr edge at which the sequencer starts a frame
(edge Q) applies to that frame, and one taken after Q applies to the next
frame, exactly as for the other registers.
A photon word, on any lane, whose pixel equals the pixel of an enabled entry
of the working copy is taken like any other photon and dropped at its lane's
head register. It takes no FIFO entry and no slice cycle, and it counts as a
taken word for the quiet count. End-of-gate, CONFIG and reserved words are
never masked. An entry whose bit 11 is clear masks nothing, whatever its
pixel. Two enabled entries with one pixel mask that pixel once, as one entry
would. Within one frame a masked pixel therefore never reaches its slice,
and it still gets its result word, with ``active`` clear, as for a pixel that
received no photon in the frame. Ports and handshakes are those of release
1.0.

Reset of the core domains (``rst_n``) clears the mask registers and their
working copy, so no pixel is masked until a write has been loaded by a frame
start. ``rst_pt_n`` does not touch them.


Gate guard
----------

``gate_guard`` joins the working copy like the other registers, so a write
that lane 0 takes at or before edge Q applies to the frame that starts at Q,
and one taken after Q applies to the next frame. Only bit 0 is stored, so a
value of 0x002 clears the guard and 0xFFF sets it.

With the frame's copy set, ``shot_gate`` is low in clk_qtr cycle
n + ``shot_period`` - 1 after a ``shot_fire`` in cycle n, whatever
``gate_delay`` and ``gate_length`` give. The sequencer ends a frame with
its last gate window, so for the last shot of a frame the rule holds only
while that window lasts. A frame that starts within the last shot's period
fires and gates on its own timing. The following cases follow from the
rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - ``shot_gate`` with the guard set
   * - ``shot_period`` = 1
     - Never high, since every cycle of the shot is its last. Without the
       guard it is high in the fire cycle when ``gate_delay`` is 0 and
       ``gate_length`` is not 0.
   * - ``shot_period`` = 0 (4096)
     - Low in cycle n + 4095.
   * - ``gate_delay`` + ``gate_length`` >= ``shot_period``
     - The window, already cut at the end of the period, ends one cycle
       earlier, after cycle n + ``shot_period`` - 2.
   * - ``gate_delay`` >= ``shot_period`` - 1
     - Never high.
   * - fire held back by a full queue
     - Low in the last cycle of each shot's own period, counted from its
       own fire, and low while the sequencer waits.

A window that the guard leaves with no high cycle still counts and ends,
like one of ``gate_length`` 0, so the TDCs must still send its end-of-gate
word. At a ``shot_period`` of 1 a shot fires in every cycle, so ``shot_fire``
stays high for the whole frame, with or without the guard.

The gate still ends for the crossbar where it ended in release 1.1, so the
gate-kind queue entry, the markers, all counts and ``shot_fire``,
``shot_group`` and ``shot_frame`` keep their timing. With the bit clear every
port behaves exactly as in release 1.1.

Reset of the core domains (``rst_n``) clears ``gate_guard`` and its working
copy. ``rst_pt_n`` does not touch them.

Shot timing
===========

The sequencer is idle after reset. It starts a frame at a clk_qtr edge at
which it samples ``shot_sync`` high while it is idle, no frame is outstanding
and the lanes have been quiet for ``QUIET_CYCLES`` (specification, Event
path). ``shot_fire`` and ``shot_frame`` are then high in the clk_qtr cycle
that begins at the next clk_qtr edge. A frame is outstanding from its first
shot until the collector has received all 2,048 of its results. None is
outstanding after reset.

If ``shot_fire`` is high in clk_qtr cycle n, ``shot_gate`` is high from cycle
n + ``gate_delay`` for ``gate_length`` cycles, but not in cycle
n + ``shot_period`` or later. From release 1.2 it is also low in cycle
n + ``shot_period`` - 1 while the frame's ``gate_guard`` is set (Gate
guard). The next shot fires in cycle
n + ``shot_period``. A frame has ``shots_per_group`` x ``groups_per_frame``
shots, and ``shot_group`` is high with the first ``shot_fire`` of each group.
After the frame's last gate window the sequencer waits for the frame's
results and then for ``shot_sync`` again.

At the start of a frame, and at the end of each gate window, the sequencer
queues an entry for the crossbar (frame start, or the gate's kind). The queue
has four entries, and the crossbar takes a frame-start entry at once. A shot
is fired only while the queue has room for its gate, so ``shot_fire`` is
delayed when the lanes fall behind by four gates, and the next shot counts
from the delayed fire. A held shot fires at the first clk_qtr edge after the
clk_core edge at which a gate completes.


Result stream
=============

When the collector has all 2,048 results of a frame, the drain sends them to
``host_`` in pixel order 0 to 2047, one word per clk_half cycle while
``host_ready`` is high. Pixel ``p`` is read from bank ``p[0]`` at address
``p[10:1]``. ``host_valid`` and ``host_data`` are held while ``host_ready`` is
low.


Pixel word
==========

The pixel word is held in the four slice SRAMs at the local pixel's address.
SRAM m holds bits ``[32m+31:32m]``. For ``NUM_BINS`` = N, ``b[k]`` lies at
``[12k+11:12k]`` for k from 0 to N-2, ``c[k]`` at
``[12(N-1)+5k+4:12(N-1)+5k]`` for k from 0 to N-1, ``halved`` at bit
``12(N-1)+5N``, and the higher bits are zero. With the default N of 8 the
packing is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Field
     - Bits
     - SRAM
     - Initial value
   * - ``b[0]``
     - [11:0]
     - 0
     - 512
   * - ``b[1]``
     - [23:12]
     - 0
     - 1024
   * - ``b[2]``
     - [35:24]
     - 0 and 1
     - 1536
   * - ``b[3]``
     - [47:36]
     - 1
     - 2048
   * - ``b[4]``
     - [59:48]
     - 1
     - 2560
   * - ``b[5]``
     - [71:60]
     - 1 and 2
     - 3072
   * - ``b[6]``
     - [83:72]
     - 2
     - 3584
   * - ``c[0]``, ``c[1]``
     - [88:84], [93:89]
     - 2
     - 0
   * - ``c[2]``
     - [98:94]
     - 2 and 3
     - 0
   * - ``c[3]`` to ``c[7]``
     - [103:99] to [123:119], 5 bits each
     - 3
     - 0
   * - ``halved``
     - [124]
     - 3
     - 0
   * - unused
     - [127:125]
     - 3
     - 0

At ``NUM_BINS`` = 6 (release 1.4) the same rule gives a 96-bit word in three
SRAMs: ``b[0]`` to ``b[4]`` at [59:0], ``c[0]`` to ``c[5]`` at [89:60],
``halved`` at bit 90 and bits [95:91] unused (specification, Six-bin
derivative).


Reset at the ports
==================

The minimum reset lengths and the release timing are given in the
specification (Resets). Edge R is the clk_core edge at which the core reset
is released.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - While in reset
     - After release
   * - ``ev_ready[3:0]``
     - Low from the moment ``rst_n`` falls.
     - High from edge R+1. Configuration words are processed from then on.
       Photons and end-of-gate words are dropped until the first frame
       opens.
   * - ``host_valid``
     - Low.
     - Low until the first frame after reset has been collected.
   * - ``shot_*`` outputs
     - Low.
     - Low until the sequencer starts a frame on ``shot_sync``. The quiet
       count starts from zero at R, so ``shot_fire`` rises at edge R+72 at
       the earliest.
   * - ``phase_half``, ``phase_qtr``
     - Low.
     - ``phase_half`` is first high in the cycle that ends at edge R+2,
       ``phase_qtr`` in the cycle that ends at edge R+4.
   * - ``pt_out``
     - Zero while ``rst_pt_n`` is in reset.
     - Stage 3 of the pass-through.
   * - slice ``ev_ready``
     - Low from the moment ``rst_n`` falls.
     - Low while the initializer runs, then high.
   * - slice ``res_valid``
     - Low from the moment ``rst_n`` falls, also in the middle of a
       transfer.
     - Low until the first extraction.
   * - slice ``res_data``
     - Not reset. It holds its last word, which has no meaning while
       ``res_valid`` is low.
     - Changes only with a new result.

The slice's ``ev_ready`` and ``res_valid`` fall with no clock edge, in
functional mode and in ``test_mode`` alike, because both registers are cleared
through the asynchronous assertion of the slice's synchronizers. A result that
is on ``res_data`` when ``rst_n`` falls is dropped, and the collector, which
the same pin resets, does not wait for it. No port takes a transfer while the
logic behind it is in reset. The TDC lanes
need not be reset with ``rst_n``. The words that they still deliver for a gate
opened before the reset are dropped, because the frame is closed and the
first frame starts only after the lanes have been quiet.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Same-pixel events in flight in a slice
     - Forwarded at any distance. The result is exactly that of applying the
       events one at a time in the order in which the slice took them.
   * - SRAM read and write on one address at one edge
     - Never relied on. For an event four cycles behind another on its pixel,
       the read data is replaced by write history 2. The extractor and the
       initializer never read and write one address at one edge, and the
       extractor's first read follows the last event's write.
   * - Several lanes into one FIFO in one cycle
     - The FIFO takes all of them in lane order, lane 0 first. The lanes are
       ready only while every FIFO has room for every word in flight, so a
       photon never waits for room. Photons therefore enter each FIFO in the
       order in which the ports took them, by clk_core cycle and within a
       cycle by lane index, lowest first.
   * - Marker and photons into one FIFO in one cycle
     - Never. All four lanes are held at the end-of-gate barrier in the cycle
       in which a group or frame marker is written, and a frame-start marker
       is written while the frame is closed, when no photon reaches a FIFO.
       A group or frame marker is written in the first cycle in which all
       four FIFOs have room.
   * - Configuration write against frame start
     - A CONFIG word that lane 0 takes at or before the clk_qtr edge at
       which the sequencer starts a frame applies to that frame, and one
       taken after that edge to the next frame, for every register alike
       (specification, Frame start). Of two writes to one register before a
       start, the later counts.
   * - Mask write against photons of the masked pixel
     - A photon taken while the frame is open is judged against the working
       copy of that frame. A mask write during a frame changes nothing until
       the next frame start, so photons of the pixel still reach the slice
       until then.
   * - Two mask entries against one photon
     - The photon is dropped if any enabled entry holds its pixel. Equal
       entries, and disabled entries with the same pixel, change nothing.
   * - Words of an old gate against a frame start
     - Photons and end-of-gate words taken while the frame is closed are
       dropped, and a frame starts only after the lanes have been quiet for
       ``QUIET_CYCLES`` (specification, Event path), so no word of a gate
       opened before a reset enters a frame.
   * - Result bank read against write
     - Cannot meet. A frame marker reaches the slices only after the drain of
       the previous frame, so a bank is never written while it is drained.
   * - Two slices of one bank with a result in one cycle
     - The bank takes one of them per clk_half cycle, alternating between the
       two slices while both have results. The other slice holds its word.
   * - ``host_ready`` low during the drain
     - The word is held. No word is lost or repeated.
   * - Frame marker at a FIFO head before the drain ends
     - Not presented to the slice until the last word of the previous frame
       has been taken by the host.
   * - Same-pixel photons on different lanes
     - Applied in the order in which the ports took them: by clk_core cycle,
       and within a cycle lane 0 first.
   * - ``rst_n`` during an ``ev_`` transfer
     - ``ev_ready`` falls at once. Words already taken and not yet written to
       a slice SRAM are lost. Whether a word offered at the edge where
       ``rst_n`` falls was taken is not specified.
   * - ``rst_n`` during a ``res_`` transfer
     - Both ends clear together and the result is dropped. The initializer
       then rewrites all pixels.
   * - ``rst_n`` during the drain
     - ``host_valid`` falls at once without a transfer. The rest of the frame
       is lost, and the next words are those of the first frame collected
       after the reset.
   * - ``rst_n`` during a shot or gate
     - The ``shot_*`` outputs fall at once and the frame is abandoned.
   * - ``rst_n`` during a transfer between clocks inside the block
     - All three related domains clear together, so neither end keeps a
       half-finished transfer.
   * - ``rst_pt_n`` during pass-through traffic
     - The three stages clear and ``pt_out`` is zero. Words in flight are
       lost. The histogrammer is not affected, nor is the pass-through by
       ``rst_n``.
