Top global route 1: the channel above the safety partition kept free of cells
============================================================================

Top route 6 stopped in the global router's extra rounds, at round 42 of 100
after 43 minutes, with no overflow figure or congestion map. This run looks
at where its overflow lay, finds the cause in the placement of the channel
between the safety partition and slice 3, and closes that channel to global
placement. The top then runs again from its floorplan on the same partition
views (slice route 4, safety route 5).

Where top route 6 overflowed
----------------------------

The global route of top route 6's clock-tree database was run alone in a
private folder with the stage's layer settings and the top's hook, with
``-verbose``, ``-allow_congestion``, a congestion report and five extra
rounds. It ended at 5,697 overflowing wire units, most of them on M6 and
M4::

   M2              893219        147284           16.49%             3 /  0 / 83
   M3             1089854        111793           10.26%             0 /  1 / 89
   M4              962423        104365           10.84%             7 /  0 / 1158
   M6              670709         80627           12.02%             6 /  0 / 4086
   M7             1415137        262751           18.57%             0 /  2 / 279
   Total          5924053        732846           12.37%            16 /  4 / 5697

The report's 3,678 edges, sorted by place, put nearly all of it at the
channel between the safety partition and slice 3:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Place
     - Direction
     - Overflow
     - On edges of no capacity
   * - inside the safety partition, west half
     - horizontal
     - 2,387
     - 2,387
   * - inside slice 3, south part
     - horizontal
     - 962
     - 923
   * - channel between the safety partition and slice 3
     - horizontal
     - 388
     - 0
   * - slice 3 and slice 2 (M7 over the partitions)
     - vertical
     - 364
     - 1
   * - west strip of the sensor's halo
     - horizontal
     - 140
     - 118
   * - elsewhere
     - both
     - 96
     - 

.. image:: img/sxb_top_global_route1_before.png
   :width: 70%

In the picture (horizontal overflow red, vertical blue, partitions light
blue, the sensor dark in its halo) the overflow runs as long horizontal
lines through the safety partition and the south of slice 3, from x = 78 um
to 145 um. Over a partition no horizontal layer is open to the top (M2, M4
and M6 belong to the partition and M8 has no capacity), so these are nets
that found no room in the channel and crossed edges of no capacity instead.
Such overflow cannot be negotiated away, and the router then runs all its
rounds. Once the 100 rounds end with overflow left, it takes the trunk rule
off one congested clock net (GRT-0273) and starts its rounds again, so the
stage would have gone on for hours.

Four more reruns of the same database, with the router's overflow printed
each round, separate the trunk rule and the clock layers from the rest.
Note that the router counts an edge where a ruled net finds no room for its
spacing a hundred times over, so runs with the rule start higher.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Rerun of top route 6's tree database
     - Round 6
     - Round 10
     - End
   * - as the stage (clocks on M6 and M7, trunk rule), 6 rounds
     - 9,184
     - 
     - 4,085
   * - trunk rule taken off, 6 rounds
     - 4,278
     - 
     - 4,897
   * - clocks on M4 to M7 as in top route 5, trunk rule, 10 rounds
     - 4,717
     - 411
     - 423
   * - clocks on M4 to M7, trunk rule taken off, 10 rounds
     - 4,524
     - 321
     - 903

Without the rule, the clock layers made no difference through round 7.
With it, keeping the clocks' horizontal runs on M6 alone doubled the count
at round 6, and with M4 open to them the overflow fell to a few hundred by
round 10. Every one of these runs left its overflow in the same two places,
the channel above the safety partition with the partitions' edge gcells
beside it, and the sensor's halo.

The guides of the first rerun show what fills the channel. At x = 110 um,
346 nets run horizontally through the channel (M2 118, M4 139, M6 89), and
263 of them have a pin on a cell that stands in the channel's rows over the
safety partition's width. The channel is 5.94 um wide, which leaves six full
rows in its middle, and the placer had filled them with sensor interface and
boundary registers, their repair buffers and the safety partition's output
buffers (2,002 pin connections in all). The ring, compare and test nets that
have to cross the channel from the safety partition's north pins to slice 3
and the west column then found it full.

Fix
---

The top's floorplan closes the channel above the safety partition, over the
partition's width, with a soft placement blockage. Global placement keeps
out of it, while the safety partition's output buffers and the taps, which
stand in its rows, still pass the placement check, and legalization may use
a gap there. A hard blockage would fail those fixed cells.

The top then ran again from its floorplan
(``make grt-sxb_top THREADS=4 ECO_sxb_safety=0 -o build/sxb_slice/cts.sha``).
The stamps let only the top's stages run. The slice's tree stamp holds an
older hash of ``flow/cts.tcl``, which would rebuild the slice and everything
after it, so ``-o`` keeps the slice's routed views, as in top route 6. ``make -n`` prints every stage of every level here, because each
stamp's recipe runs under ``FORCE``, so the stamps were checked by their
hashes instead. The top itself reran from its floorplan, because the fix is
in it. Stage times: floorplan 12 s, grid 89 s, global placement 69 s,
placement 61 s, clock tree 106 s.

After the fix the channel over the safety partition holds no registers; the
safety partition's output buffers, the taps and the repair buffers that the
placement and tree stages inserted (453 wire and load buffers) still stand there. The same
private rerun on the new clock-tree database, ten rounds with the trunk rule,
gave per round:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Extra round
     - 2
     - 3
     - 4
     - 5
     - 6
   * - top route 6 (overflow, 2D)
     - 16,843
     - 12,658
     - 10,642
     - 9,805
     - 9,184
   * - this run
     - 9,887
     - 6,744
     - 5,636
     - 4,236
     - 2,943

It reached 122 at round 10 and ended at 563 after the router took the rule
off one clock net, against 5,697 before::

   M2              893194        152250           17.05%             2 /  0 / 29
   M4              962423        110686           11.50%             3 /  0 / 209
   M6              670709         88334           13.17%             4 /  0 / 322
   M7             1415137        258676           18.28%             1 /  1 /  3
   Total          5924028        759508           12.82%            10 /  1 / 563

What was left after ten rounds lies at the west strip of the sensor's halo
and the channel above the sensor (140), in the channel above the safety
partition (61) and in the safety partition's edge gcells (48).

.. image:: img/sxb_top_global_route1_after.png
   :width: 70%

Global route stage
------------------

The stage's own global route, with its 100 rounds and the trunk rule, ran
28 extra rounds and ended with no overflow, taking no rule off any clock
net. It took 16.3 minutes of routing after 2.1 minutes of pin access::

   M4              962423        184799           19.20%             0 /  0 /  0
   M6              670709        105156           15.68%             0 /  0 /  0
   M7             1415137        210265           14.86%             0 /  0 /  0
   Total          5924028        945174           15.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 582387 um
   [INFO GRT-0303] Global routing runtime = 00:16:19
   M8 guides taken out: 22

On global-route parasitics before repair, setup at SS is -534.5 ps and hold
-51.3 ps (TNS -19.70 and -17.21 ns), against -1,544.2 and -196.1 ps at the
same point of top route 5.

Repair then went as follows (SS, global-route parasitics)::

   [INFO RSZ-0034] Found 1112 slew violations.
   [INFO RSZ-0038] Inserted 1809 buffers in 1044 nets.
          0* |  ...  |  -73.905 |    -2684.9 |     -403.9 |     17 | npu_rd_out\[90\]$_DFF_P_/D
       final |  ...  |    4.225 |    -2392.7 |        0.0 |      0 | npu_rd_out\[235\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1796 endpoints with hold violations.
           0 | ... | -51.877 | -17981.336 | u_boundary.u_feed1/slice_test_lane[60]$_DFF_P_/D

Slew and capacitance repair left the feedthrough's stage-to-stage paths
at -73.9 ps on 17 endpoints, and setup repair closed them (+4.2 ps, no
endpoint failing). The first hold pass, with the delay cells open, inserted
only 2 buffers for the 1,796 endpoints; the second, with plain buffers, took
the 292 left with 292 buffers and ended at +10.1 ps, the hold margin
included::

   [INFO RSZ-0046] Found 292 endpoints with hold violations.
       final |      11 |     292 |            0 |    +0.0% |  10.062 |   0.000 | slice_in_lane[54]$_DFF_P_/D
   max displacement           56.6 u

The stage was in its first incremental route after legalization when this
record was written, 45 minutes after the route ended, so the setup and hold
that the stage prints at its end at SS and FF, after the second setup pass
and the incremental routes, are not in this record, and no ``grt.odb`` was
written yet.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global route stage
     - Top route 6
     - This run
   * - extra rounds, overflow at the end
     - stopped at 42 of 100, not known
     - 28, none
   * - global routing time
     - over 43 minutes, unfinished
     - 16.3 minutes
   * - setup at SS before repair
     - not reached
     - -534.5 ps (TNS -19.70 ns)
   * - hold at SS before repair
     - not reached
     - -51.3 ps (TNS -17.21 ns)
   * - setup at SS after slew and setup repair
     - not reached
     - +4.2 ps
   * - hold after the two hold passes (margin included)
     - not reached
     - +10.1 ps, 294 buffers
   * - clock tree stage setup at SS, hold at SS and FF
     - -15.5 ps, +16.4 / +13.9 ps
     - -21.1 ps, +16.2 / +13.9 ps

Legalization after the hold passes
----------------------------------

The stage went on to its first legalization and incremental route, and the
setup pass after them started 1.4 ns short (``grt.log``)::

   total displacement      31127.2 u
   max displacement           56.6 u
   original HPWL          490204.9 u
   legalized HPWL         519033.0 u
   M8 guides taken out: 4
   [INFO RSZ-0094] Found 2382 endpoints with setup violations.
          0* | ... | -1412.879 |  -376989.9 |  -494453.5 |   2382 | npu_rd_out\[205\]$_DFF_P_/D

That line was the log's last. The stage stopped there without writing
``grt.odb`` or its stage time, so the path itself was never reported.

We ran the stage's steps again from the same clock-tree database in a
private script, which records every cell's place before and after the
legalization and legalizes the same database three ways. With the stage's
own route of up to 100 rounds, the router converged only after about 52
rounds in 26 minutes (605,808 um, setup TNS -47.8 ns before repair), against
28 rounds, 582,387 um and -19.7 ns in the stage. The global route is thus not
repeatable from one database at four threads. That run was stopped at its
repair to save time. The second run routed six rounds with congestion
allowed. Its design repair inserted 332 buffers for 358 slew misses (1,809
for 1,112 in the stage), and setup ended at +1.1 ps on global-route
parasitics before the legalization. It shows the legalization's moves at a
smaller scale, not the stage's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Legalization
     - Cells moved
     - Total (um)
     - Largest (um)
     - HPWL
   * - stage (``grt.log``)
     - not recorded
     - 31,127
     - 56.6
     - +6%
   * - rerun, as the stage
     - 3,531
     - 7,853
     - 56.4
     - +2%
   * - rerun, soft blockage taken out first
     - 3,531
     - 7,853
     - 56.4
     - +2%
   * - rerun, the clock tree stage's cells locked
     - 1,524 free to move
     - 7,295
     - 63.7
     - +2%

Two suspects are ruled out by these runs. The detailed placer ignores a
soft blockage: with the channel's blockage taken out, not one cell was
placed differently, and the channel above the safety partition held 682
cells before the legalization and 687 after it. None of the 5,847 fixed
cells moved, nor any of the 576 feedthrough flops. Nine of the 288
feedthrough repeaters moved, by 0.27 um at most.

The large moves are repair's own buffers. Design repair puts its wire
buffers on the net's Steiner points, and 34 of them landed on the channel
lines between stacked slices (y 245.70 um between slices 1 and 0, y 112.05
um between slices 3 and 2), where there are no rows. Legalization took each
of them 54 to 56 um to the nearest rows, in the north strip, the middle band
or the channel above the safety partition::

   56.4 wire15360   BUFx6f_ASAP7_75t_L   (157.03, 245.70) -> (157.03, 302.13)
   56.2 wire15473   BUFx16f_ASAP7_75t_R  (156.49, 112.05) -> (156.49, 55.89)
   55.4 wire15304   BUFx6f_ASAP7_75t_L   (103.46, 112.05) -> (104.60, 166.32)

Those 34 buffers make 1,874 um of the 7,853, the new cells 5,918 um and the
cells of the clock tree stage 1,935 um. The stage's 1,809 repair buffers
would account for its larger total and its +6% of wire, but its moves were
not recorded. On placement parasitics the legalization cost no setup in the
rerun (-214.9 ps before, -213.5 ps after, TNS -21.48 and -21.37 ns). Whether
the stage's larger moves cost its 1.4 ns, or the incremental route and the
parasitics read from it did, is not shown. The top's hook also takes M8
guides out after each incremental route (4 in the stage), and we did not
check whether the parasitics estimated afterwards see the nets without them.
The rerun's incremental route, on a first route that had kept its
congestion, ran its rounds and took the trunk rule off six clock nets one
after another (GRT-0273). It had not ended after 30 minutes and was stopped,
so the worst path after it was never reported. The stage's own incremental
route printed no such warning before its ``M8 guides taken out: 4``.

No flow script was changed. Taking the soft blockage out before the later
legalizations, the change that a placer treating it as hard would have
called for, leaves every cell where it was.

Not checked
-----------

The path of the stage's -1,412.9 ps was not reported, and the cause of the
loss is open. The reruns are private and do not repeat the stage's route,
repair or legalization figures. The variant with the clock tree stage's
cells locked was compared on placement parasitics only (-214.9 ps, TNS
-21.75 ns). No global route stage ran to its end on this floorplan, so the
stage's end figures (setup at SS, hold at FF, hold buffers, stage time) are
still not known.

The reruns that locate the overflow and compare settings are private runs of
the stage's global route alone, with a few rounds and congestion allowed;
their figures show the trend per round, not what each setting would reach
after 100 rounds. The share of the channel's wires that belongs to cells in
it was counted at one cut, x = 110 um, from the guides. The clock-tree
database of top route 6 was overwritten by this run before its channel cells
were counted in full, so the before picture draws the overflow of that run
over this run's outlines, which are the same. The repair buffers that still
stand in the channel were not moved out. The residue at the sensor's halo,
which the router resolved here, is where the next overflow will appear if
the channel fills again. No detailed route ran on this global route, and the
slice's tree stamp, older than its flow script, was kept with ``-o``.
