SRAM routing trial
==================

The slice's pinwheel turns two of its four ``RM_IHPSG13_2P_512x32_c2_bm_bist``
by 90 degrees, which the kit's SRAMs are seldom used at, so their pin access and
supply connection were proven before the real RTL was placed. ``make sram_trial``
repeats the run.

Set-up
------

The trial netlist (``flow/slice/sram_trial.sv``) has the slice's ports and the
four SRAMs, with a register on every signal pin: 1,232 inputs of both ports,
BIST pins included, and 256 outputs, 1,504 nets on SRAM pins in all. It runs
through the slice's own floorplan, grid, scan, placement, clock tree and routing
scripts into ``build/trial``.

The die is 1,360.32 x 910.98 um. The turned SRAMs lie along the side edges (R90
on the left from the spine edge up, R270 on the right from the far edge down), the
unturned ones along the spine edge (MX) and the far edge (R0), every pin edge
toward the center. A turned SRAM's pin edge is 685 um long against a center of
465 um, so 220 um of it faces the end of an unturned SRAM. Those ends stand 40 um
off, and the channels carry about a third of the turned SRAM's data pins out to
the center. This makes the slice 40 um wider than the plan's 1,320 um.

Result
------

The run routed clean, and both supply nets reached every SRAM supply pin::

  trial: grid of VDD joined
  trial: grid of VSS joined
  trial: 1504 SRAM signal pins, 0 without wire
  trial: wiring faults 0
  trial: 0 router violations
  trial: PASS

The router's passes left 36, 30, 22, 1, 1 and then 0 violations, and the global
router ended without overflow. The SRAM pins lie on a 0.51 um pitch off
the 0.48 um tracks in every orientation, which the router accessed without fault.

The turned SRAMs' Metal4 supply pins run horizontally, and the grid lays one
Metal5 strap along each of its 80 supply columns, joined to the TopMetal1
straps above.
The unturned SRAMs are crossed by Metal5 straps every 10 um, alternating VDD and
VSS, so that both the VDD! and the VDDARRAY! segment of every column are reached.

The clock tree step, which reads the constraints again once the tree is built,
inserted 1,216 hold buffers, nearly all on SRAM inputs, and left 0.070 ns of hold
slack against the 0.1 ns margin; the setup slack after the tree was 1.142 ns. The pinwheel stands, and the two-row fallback is not needed.

Not checked
-----------

The check script was seen to fail on a placed but unrouted copy of the trial
(1,504 pins without wire, no router report). KLayout's DRC and LVS were not run
on the trial, and its timing after routing was not read.
