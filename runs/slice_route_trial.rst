Slice routing trial
===================

The placed slice of ``slice_place_3`` was taken through the stock clock tree,
global and detailed routing (``make route``), to see what the clock tree stage
will face. The constraints, hooks and settings are those of the placement run;
nothing was tuned for this run, and it is not part of CI.

Results
-------

Detailed routing finished with 0 router violations and no antenna violation,
in under a minute. Timing was read at the slow corner on parasitics extracted
with the platform's rules and propagated clocks::

  worst slack max 0.65
  worst slack min -0.37
  g_sram[1].u_sram.u_sram/B_DIN[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)  2.13  1.76  -0.37 (VIOLATED)

  Clock clk_core
     1.48 source latency u_pipeline.s1_pixel[3]$_DFF_P_/CLK ^
    -0.61 target latency g_sram[3].u_sram.u_sram/A_CLK ^

========================================= ==========
figure                                    value
========================================= ==========
router violations                         0
setup WNS, slow corner (ns)               0.65
hold WNS, slow corner (ns)                -0.37
clock tree buffers and repairs inserted   622
hold buffers inserted in the tree step    37
========================================= ==========

Diagnosis
---------

The tree builder put the SRAM clock pins on their own short branch: port A of
``g_sram[3]`` is clocked at 0.61 ns while the S1 registers that drive it see
1.48 ns. The specification asks for each SRAM clock pin to arrive no later
than its S2 registers and at most 0.2 ns before them, and for 0.5 ns of skew
within the slice. The early SRAM clock is also what leaves the write inputs
(``B_DIN``) short of hold at the slow corner, where the SRAM's hold is about
0.85 ns. The clock tree stage must hang the SRAM clock pins on the register
tree (or delay their branch) and repair SRAM input hold with margin.

Second attempt
--------------

In a second run the SRAM clock pins were taken off the clock net before the
tree was built and hung afterwards on a new buffer beside the leaf buffer of
their S2 registers (a script in the tree step's hooks, not kept in the flow).
The gap between the SRAM clock and the registers fell from 0.87 ns to 0.29 ns
(``g_sram[0]`` B_CLK at 0.66 ns, ``s5_word`` at 0.95 ns), routing stayed at 0
violations and setup at +0.40 ns. The flow's own hold repair reported +0.10 ns
at global routing, but the extracted read above still gave -0.48 ns at
``g_sram[2]`` B_DIN. That difference between the flow's estimate and the
extracted parasitics was not explained in this run, so the clock tree stage
must read SRAM input hold on extracted parasitics before it is trusted.

Not checked
-----------

The fast corner, the shift mode, IR drop, DRC and LVS of a GDS, and sign-off's
own timing were not run on this database.
