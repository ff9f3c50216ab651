clk_half delay at the slice's root
==================================

The slice delays clk_half at its port with ten ``sg13g2_buf_8`` until the
mean latency of its registers matches that of clk_core
(``flow/slice/clock_match.tcl``), because the top balances its trees to the
slices' registers from the insertion delays of the slice's timing views. The
figures below were read on the slice of run ``baseline`` (a rebuild of commit
``8f49160``, whose final DEF equals the release layout's) with sign-off's
database and extraction, and on five rebuilds with another structure.

The chain adds 0.968 ns at the slow corner and 0.422 ns at the fast corner,
and takes 0.055 mW of the slice's 39.98 mW and 236 um2. The two clock ports
share no cell inside the slice, so every core and half crossing is derated
over both whole trees, and the chain's part of that is 5% of its delay on the
side that it lies on: 0.048 ns for setup at the slow corner and 0.021 ns for
hold at the fast corner. The crossings keep 2.09 ns of setup and 0.104 ns of
hold.

The chain is long because clk_core's tree is deep. With ``CTS_BUF_DISTANCE =
100`` it has 18 levels, and the tree builder delays both trees by up to
0.47 ns to spare hold buffers. Delay cells give the same delay for a tenth of
the power, and without the distance setting clk_core ends near 0.96 ns and the
chain shrinks to one delay cell.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 12 12 12 8

   * - run
     - chain
     - delay slow/fast (ns)
     - chain uW / um2
     - crossing setup c>h / h>c (ns)
     - crossing hold c>h / h>c, fast (ns)
     - worst setup / hold (ns)
     - skew (ns)
   * - baseline
     - 10 x buf_8
     - 0.968/0.422
     - 54.9 / 236
     - 3.704/2.091
     - 0.104/0.293
     - 0.202/0.061
     - 0.267
   * - so_cells
     - dlygate4sd3, dlygate4sd1, buf_1
     - 0.877/0.376
     - 6.2 / 38
     - 3.821/2.009
     - 0.086/0.236
     - 0.207/0.043
     - 0.270
   * - so_d300
     - distance 300, 2 x dlygate4sd1
     - 0.423/0.175
     - 4.2 / 29
     - 4.154/2.045
     - 0.086/0.252
     - 0.244/0.051
     - 0.274
   * - so_tree_buf8
     - no distance, buf_8, dlygate4sd3
     - 0.835/0.355
     - 13.7 / 47
     - 4.524/1.903
     - 0.098/0.289
     - 0.251/0.078
     - 0.260
   * - so_split
     - 2 x buf_8 at the load centres
     - 0.609/0.248
     - 19.9 / 83
     - 4.592/1.907
     - 0.099/0.283
     - 0.238/0.058
     - 0.286
   * - so_split2
     - 2 x buf_8 at the port, dlygate4sd3
     - 0.639/0.280
     - 18.4 / 64
     - 4.463/1.903
     - 0.090/0.292
     - 0.241/0.067
     - 0.271

``so_tree_buf8`` failed sign-off's fanout limit (a buf_8 driving 9 pins).
Every other rebuild passed sign-off's parasitics, slack, clocks, electrical
and power checks, and kept clk_half within 0.04 ns of clk_core. Each saved
0.1 to 0.2 mW of the slice's power. None was better on every figure: the
worst crossing hold at the fast corner came out 0.005 to 0.018 ns lower, the
half-to-core setup 0.05 to 0.19 ns lower and the clock skew up to 19 ps higher.
The chain was therefore kept as released. The figures of the rebuilds come
from sign-off runs with ``--only parasitics,slack,clocks,electrical,power``;
routing, DRC, LVS, IR drop and the top's flat timing were not run on them.
