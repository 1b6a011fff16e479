Safety route 7: compare results' second stage, the grid of safety physical 1 and a spread placement
=====================================================================================================

This run rebuilt the safety partition from synthesis with the RTL and flow of
commit 966ae54: the second register stage of the compare results (slice
compare 3), the 75% budgets of the staged compare inputs, the M5 straps at
2.7 um and the M5 blockage over the SRAMs of safety physical 1, its ECO stage
fix, the global route stage of global route repair 1, and global placement
at 58% target density. ``make final-sxb_safety abstract-sxb_safety
THREADS=4`` ran every stage at four threads with the ECO stage. The full
``signoff run --record`` followed (signoff 1.6d).

Two starts stopped in global route
----------------------------------

The first start placed at 65% as before. Its global route stopped with
overflow after its extra rounds::

   Total           464734        167695           36.08%             3 /  5 / 447
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay over the two westmost log SRAMs and in the channel between
them (x 0 to 40 um, y 12 to 40 um), 352 of it vertical and mostly on M5, on
nets from the compare inputs' pins above the channel (``cmp_exact[1]``,
``cmp_flag[0]``, ``cmp_test[3]``) and the log's write data. After the tree
stage the channel (x 17 to 28 um) held 266 um² of cells, about two thirds of
its free area, where safety route 6 had 236 um² and routed. Two global
routes of that tree database with the M5 blockage over the SRAMs removed,
and then with the 5.4 um strap pitch as well, were still in their third set
of extra rounds when they were stopped, so the grid change was not the
cause. At 58% target density the same netlist routed with no overflow after
6 extra rounds.

The second start then stopped at the stage's last legalization, which may
move the last hold pass's cells only 10 um along the rows and 2 um across::

   [INFO DPL-0034] Detailed placement failed on the following 12 instances:
   [INFO DPL-0035]  hold1837
   [INFO DPL-0035]  syndrome_q\[29\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The rows below the compare inputs' pins were full. The stage now legalizes
again without the limit where the limited one fails, and says so. In this
run that moved cells by up to 15.3 um.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Markers
   * - global route
     - -24.0
     - -2.8
     - 745
     - not run
   * - detailed route (ECO stage's extraction)
     - -20.7
     - -4.9
     - 745
     - 0
   * - final (extracted)
     - +5.8
     - -14.1
     - 745
     - 0

At the end of global route the worst setup paths were compare inputs that
the tree stage's hold pass had given an ``HB4xp67`` delay cell, 132.5 ps at
SS on ``cmp_syndrome[84]``. The ECO stage swapped 9 cells to a faster
threshold voltage, those delay cells among them (``hold1808`` is now a
``BUFx4`` at SLVT, 24.3 ps at SS), which took setup to +5.8 ps. Its hold
pass found 21 endpoints and inserted nothing::

   [INFO RSZ-0046] Found 21 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% | -14.134 | -112.076 | syndrome_q[61]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Compare inputs
--------------

With 234.375 ps inside the partition the compare inputs now have setup room
to spare: on the final database ``cmp_syndrome[61]`` to ``syndrome_q[61]``
meets setup at SS by 97.2 ps. Hold at FF still misses by 14.1 ps::

   117.5 ^ inject_status[23]$_SDFF_PN0_/CLK (the input delay's reference, early)
   145.2 v syndrome_q[61]$_DFF_P_/D (hold1837 BUFx4 at SLVT, input67 BUFx2 at LVT)
   147.7 ^ syndrome_q[61]$_DFF_P_/CLK (late, on clkbuf_leaf_11_clk_regs)
   -14.1 slack (VIOLATED)

The capturing registers hang on a leaf 30 ps later at FF than the register
that the input delay counts from, and the two plain buffers on the path give
27.7 ps. The ECO stage's hold pass may use the HB cells and has no pass with
plain buffers, since plain buffers there were moved 30 um by the legalizer in
safety route 4. Why it inserted nothing where one more plain buffer would
fit was not traced. The window is now wide enough for a buffer, so the
miss is the repair's, not the budget's.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Safety route 5, final
     - Global route
     - Final
   * - insertion at SS
     - 252.0
     - 295.1
     - 274.7
   * - register spread, SS late
     - 31.4
     - 36.1
     - 38.5
   * - register spread, FF early
     - not listed
     - 24.3
     - 24.7

Detailed route
--------------

Markers after each round: 3,726, 597, 435, 33, 26, 26, 7, 6, 6, 0, in
2,826 s at four threads. The ECO stage rerouted 18 nets (15, 2, then 0
markers) in 354 s, where safety route 5's stopped on DRT-1231.

Stage times
-----------

From ``build/sxb_safety/stage_times.txt`` (second start, from global
placement): placement 12 s, clock tree 35 s, global route 232 s, detailed
route 2,826 s, ECO 354 s, final 24 s, GDS 2 s.

Sign-off
--------

The full run with ``--record`` ended ``SIGNOFF FAIL sxb_safety (not signed
off): 23 passed; failed: crossings, routing, ir, goals; open: slack``.
Routing and drop pass, and fail only because their pending rows from safety
route 5 were still in ``tb/pending``; those rows are removed. The static drop
fell from 1.18% to 0.38% on VDD and from 0.93% to 0.33% on VSS with the M5
straps at 2.7 um. The other two failures are new::

   fail synchroniser/u_ring_node.acknowledge_fabric: u_ring_node.request_pattern[6] to command_pattern[6]: stage 1 of 2 (command_pattern[6]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], u_injector.ram_wd[6]
   fail die_area_um2: 5780.7 (at most 5774)
   fail hold/func/FF: -0.013916 ns (at least 0), cmp_syndrome[61] to syndrome_q[61]$_DFF_P_/D; 12 of 4111 endpoints miss, by 0.1094 ns in all

The floorplan sized the partition's width from its cell area, and the
compare results' second stage added three sites (133.812 um against the
frozen 133.650 um). The floorplan now holds the frozen width, as the slice
holds its rows, and the channels take what it leaves (10.800 um). The scan
stitching put a ``command_pattern`` register, which sign-off's crossing list
takes as a synchronizer's first stage, at the end of chain 1. The stitching
now follows each of them with the flop that it drives, as it does for the
``sxb_sync`` first stages. Both changes need a rebuild from the floorplan,
which is safety route 8.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off figure
     - Safety route 5
     - Safety route 7
   * - setup at SS
     - +13.0 ps
     - +6.2 ps
   * - hold at FF
     - -14.0 ps, 88 endpoints
     - -13.9 ps, 12 endpoints
   * - router markers
     - 2
     - 0
   * - static drop VDD / VSS
     - 1.18% / 0.93%
     - 0.38% / 0.33%
   * - die area
     - 5,773.7 um²
     - 5,780.7 um² (over the locked 5,774)
   * - utilization (project's check)
     - 63.3%
     - 63.9%

Bench, coverage, mutants, equivalence, gate-level simulation, LVS, DRC,
clocks and power pass. The power in the sustained workload is 33.7 mW.

Safety route 8
--------------

Safety route 8 rebuilt the partition from its floorplan with those two
changes (commit 3e1ccaa). The floorplan gave the frozen outline::

   safety outline 133.650 x 43.200 um, channels 10.800 um, 54.1% utilization

and the scan stitching kept 88 synchronizers in order (85 second stages
moved), where the first try of the change had matched none of the
``command_pattern`` registers by their escaped names. Its detailed route
had 4,555, 895, 680, 94, 48, 36, 35 and 35 markers after its first eight rounds
(safety route 7: 3,726, 597, 435, 33, 26, 26, 7) and was still running when
this record was written. Its end, and safety route 9, are in *Safety routes 8
and 9*.

