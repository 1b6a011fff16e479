Top global route 2: M7 over the partitions at its own track count
=================================================================

Top route 7's global route needed 73 extra rounds (36.8 minutes) and began its
repair 1.1 ns short of setup, on the feedthrough. This run finds the cause in
the global router's capacity for M7 over the partitions, fixes it in the top's
global-route hook, and runs the global route stage again through make on top
route 7's clock-tree database (same partition views, slice route 5 and safety
route 7)::

   make grt-sxb_top THREADS=4 -o build/sxb_top/cts.odb \
     -o build/sxb_slice/final.odb -o build/sxb_safety/final.odb

The ``-o`` options keep the partitions and the top's tree as they are. The
stamps were checked by their hashes, and only the global route stamp had
changed (by the hook).

Where the rounds went
---------------------

We ran the stage's global route alone from the same database, with the
stage's layer settings and hook, six rounds and congestion allowed, and wrote
a congestion report (the short route below). Once its rounds were used up the
router took the trunk rule off one clock net (GRT-0273) and started its rounds
again, six times over, and it ended with 2,048 overflowing wire units on
435,755 um of wire. The report lists 1,276 of them by gcell edge:

.. list-table::
   :header-rows: 1
   :widths: 48 12 12 14 14

   * - Place
     - Direction
     - Overflow
     - On edges of no capacity
     - With a feedthrough net
   * - M7 over slices 1, 2 and 3, in the feedthrough band and 20 um west of it
     - vertical
     - 442
     - 0
     - 442
   * - channel between the safety partition and slice 3
     - horizontal
     - 233
     - 0
     - 38
   * - inside the safety partition and slice 3 (spill from that channel)
     - horizontal
     - 351
     - 348
     - 58
   * - west strip of the sensor's halo
     - horizontal
     - 132
     - 99
     - 90
   * - channel between the middle band and slice 1, and slice 1
     - horizontal
     - 99
     - 68
     - 92
   * - elsewhere
     - both
     - 19
     - 16
     - 4

.. image:: img/sxb_top_global_route2_before.png
   :width: 70%

The vertical lines in the picture (blue) are single gcell columns in and next
to the feedthrough band that overflow by one along the whole height of a
slice::

   violation type: Vertical congestion
        srcs: net:feed_repeater_80_net net:feed_repeater_107_net net:feed_repeater_143_net ...
        comment: capacity:4 usage:5 overflow:1
        bbox = (101.4600, 147.0600) - (102.0300, 147.6300) on Layer -

A gcell is 0.57 um wide, and M7's pitch of 0.064 um gives it 8 tracks. Over a
partition the router allows 4. Its resource table shows where the other half
goes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Routing range and setting
     - M7 resources (GRT-0053)
   * - M2 to M7 (M7 the top layer)
     - 728,908
   * - M2 to M8, M8 at no capacity (the stage)
     - 1,410,102
   * - the stage's range, supply wires taken out
     - 1,518,530
   * - the stage's range, M7 adjustment -1.0 (this run)
     - 2,820,204

With M7 as the top layer the router closes it over every macro, which is why
the hook brings M8 into the range. With M8 in the range it still halves M7
over the macros, leaving room for vias up from a layer whose neighbour below
is obstructed. The supply straps take only 7% of M7. About 69% of the die lies
under a macro, and 4 tracks there against 8 outside give the 1.41 million of
the table. Over a partition no net on M7 changes layer, since M6 belongs to the
partition and M8 carries no signal, so that reserve is never used.

The feedthrough's 288 bits lie on every other M7 track of a 36.9 um band,
which is 4.45 tracks a gcell. The band holds 65 gcell columns of 4 tracks, so
260 bits at most, before any test lane or sensor net that crosses it. The
router can never fit the bus, and it has to push bits and other nets sideways
through the channels, which are full already. That is where the 73 rounds
came from.

What the detours cost
---------------------

Top route 7's database was not kept, so we ran its global route again from
the same clock-tree database in a fresh session, with the flow of top route 7.
It repeated the stage to the digit (73 extra rounds, 606,621 um, TNS -258,736.4
and -365,091.0 ps) and gave the same worst path::

   Startpoint: u_feedthrough.north_stage[156]$_DFF_P_
   Endpoint: npu_rd_out[156]$_DFF_P_
                 1210.2 1210.2   clock network delay (propagated)
     61.0  190.0   53.8 1370.7 ^ _6949_/Y (INVx4_ASAP7_75t_R)
     77.7   79.4  490.1 1860.7 ^ feed_repeater_156/Y (BUFx6f_ASAP7_75t_R)
          1474.5  492.4 2353.1 ^ npu_rd_out[156]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                  547.5 1485.0   clock network delay (propagated)
                 -223.1 1241.9   library setup time
                        -1111.2   slack (VIOLATED)

Two things lose the 1.1 ns. The bit's wires left the band and went round the
slices through a column, on M2 and M3. And the clock reached stage 1 in the
north strip 660 ps after stage 2, because the trunk from the clk pin, whose
rule takes two M6 or M7 tracks, was pushed round the same congestion. Lengths
and layers from the guides:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net (span between its pins)
     - Top route 7's flow, 73 rounds
     - This run
   * - bit 156, stage 1 to repeater (135 um)
     - 351 um (M2 213, M3 137)
     - 138 um (M7 136)
   * - bit 156, repeater to stage 2 (165 um)
     - 439 um (M2 209, M3 161, M4 46, M7 3)
     - 163 um (M7 162)
   * - bit 242, repeater to stage 2 (165 um)
     - 465 um (M6 164, M5 93, M7 59)
     - 171 um (M7 157)
   * - trunk from the clk pin's node (``clk_node_net_0``)
     - 932 um (M6 552, M7 380)
     - 532 um (M6 164, M7 368)
   * - every feedthrough net together, longest net
     - 205 mm, 618.5 um
     - 94.5 mm, 217.2 um

Repeatability
-------------

The flow of top route 7 repeats from one database, as the rerun above shows,
and so does this run's (next section). In one session we also routed the same
database three times, six rounds each. The second route, at four threads, and
the third, at one thread, gave the same guides, so the router's threads do not
change its result. The first route of the session differed from both (2,048
against 2,174 overflow, 435,755 against 435,878 um). The router reads timing
while it routes (the second route printed EST-0026 missing-route warnings from
the parasitics estimate in the middle of its rounds), so what a session did
before the route changes it. Top route 7's 73 rounds and top global route 1's
28 came from two different databases, since top route 7 rebuilt the top from
synthesis on new partition views. Top global route 1's private rerun, with
about 52 rounds, was not the stage's script, and we did not repeat it.

Fix
---

The top's global-route hook (``flow/sxb_top/global_route.tcl``) sets M7's
layer adjustment to -1.0, which doubles the layer back over the macros.
Outside them the router then counts 16 tracks a gcell where there are 8. We
counted M7 nets per gcell from the stage's guides: at most 7 over the
partitions, and at most 8 outside them except in 14 gcells of one column in
the sensor's halo, just west of its pins (x 132.5 um, y 166 to 174 um), which
carry 9 to 12. Those are the sensor's configuration and acknowledge inputs,
driven from the channel above the safety partition, which climb the halo on
M7 towards their M4 lanes, although no via can drop from M7 to M4 there
through the closed M5 and M6.

We also tried closing M7 to the global router in the halo's west strip (a
region adjustment of 1.0), so that those nets would leave M7 west of the halo.
The stage's route with it was still negotiating at round 36 and was stopped,
so that change was dropped, and the stage's figures below are from the flow
with the M7 adjustment alone.

No other setting changed. The trunk rule, the clock layers, the 100-round
limit and the removal of M8 guides stay as they were.

Global route stage
------------------

The stage converged after 13 extra rounds in 1 minute 51 seconds, with no
overflow and no trunk rule taken off::

   M7             2820204        295510           10.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 409250 um
   [INFO GRT-0303] Global routing runtime = 00:01:51
   M8 guides taken out: 16
   global route: 250 s
   tns max -28.7
   tns min -13.5

A private run of the same steps in a fresh session had given the same route
to the digit (13 rounds, 409,250 um), and a second make run, after a change to
a comment of the hook, gave the same route, repair and end figures again, so
this flow repeats too. Repair on
global-route parasitics then went as follows (SS)::

   [INFO RSZ-0034] Found 217 slew violations.
   [INFO RSZ-0038] Inserted 266 buffers in 156 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
       final | ... |   18.880 |    -2197.4 |        0.0 |      0 | u_slice0/in_valid[3]
   [INFO RSZ-0046] Found 287 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.0% |  10.009 |   0.000 | slice_in_lane[723]$_DFF_P_/D
   max displacement           58.4 u
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 25 hold buffers.

The first legalization after the hold passes no longer costs setup. In top
global route 1 the setup pass after it started at -1,412.9 ps on the
feedthrough, and here it found nothing to repair. The largest move was again a
wire buffer taken 58.4 um from a channel line without rows, out of 3,624.8 um
of moves in all. The hook took 16 M8 guides out after the first route and 14
after each incremental one, and the estimates that followed printed no
EST-0026 (missing route) warning, so they were made from the router's own
routes and did not see nets without those guides.

The stage ended after 551 s (522 s in the second run) with these figures on global-route parasitics::

   setup and hold at SS
   clk                                    20.0     (setup)
   clk                                    13.5     (hold)
   setup and hold at FF
   clk                                   219.3     (setup)
   clk                                    10.0     (hold)
   top registers: mean 591.5 ps, farthest 24.5 ps from it
   port registers                 3149     573.6     590.6     611.6    38.0

The worst setup path runs from ``agree_rst_n`` through five wire buffers to
``u_slice_agree.credit_q[0]`` (+20.0 ps). The feedthrough keeps several hundred
picoseconds (+494.6 ps on bit 150 before repair, in the private run of the
same route).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global route stage
     - Top route 7
     - This run
   * - extra rounds, overflow at the end
     - 73, none
     - 13, none
   * - global routing time (pin access included)
     - 36.8 minutes (2,326 s)
     - 1.9 minutes (250 s)
   * - wire
     - 606,621 um
     - 409,250 um
   * - setup and hold at SS before repair
     - -1,111.2 and -426.2 ps (TNS -258.7 and -365.1 ns)
     - -9.4 and -13.5 ps (TNS -0.03 and -0.01 ns)
   * - setup after the first setup pass
     - -415.4 ps (``npu_rd_out[150]``)
     - +18.9 ps
   * - setup after the first legalization
     - not reached
     - no violation
   * - end of stage, setup at SS, hold at SS and FF
     - not reached
     - +20.0 ps, +13.5 and +10.0 ps
   * - stage time
     - not reached (over 66 minutes)
     - 551 s and 522 s

Feedthrough band
----------------

The implementation plan puts the bus in a 37 um M7 band west of the sensor
(section Floorplan). We counted the bits whose M7 guide crosses a cut more
than a gcell outside the band (x 91.1 to 128.0 um):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cut (bits outside the band, farthest)
     - Top route 7's flow
     - This run
   * - slice 0, slice 1 (repeater's input)
     - 149 and 146, 86.3 um
     - 21 and 20, 9.3 um
   * - slice 2, slice 3, safety partition (repeater's output)
     - 118, 126 and 18, 90.8 um
     - 54, 68 and 65, 28.7 um

North of the sensor nearly every bit now stays in the band. South of it 54 to
68 bits still leave it, because the second stage's flops are spread over
51.7 um of the south strip (x 83.7 to 135.4 um), wider than the band, and the
router takes those bits down beside it. Timing does not suffer, but the bus
is not routed wholly inside its band as the plan states. The floorplan would
have to keep the second stage within the band's width, which the south
strip's ten rows allow only at about 63% density instead of the 45% used now.

Not checked
-----------

No detailed route ran on this global route, so whether the detailed router
keeps to these guides is not known, nor whether it finds the 8 tracks that the
router now counts over the partitions. The 9 to 12 M7 nets in one column of
the sensor's halo, where there are 8 tracks and no way down to M4, are left
for the detailed router, as the attempt to keep them out failed. The largest
legalization move, a wire buffer taken about 58 um from a channel line without
rows, was left alone, since the setup pass after it found no violation. We did not check that other
releases of OpenROAD halve M7 over macros in the same way.
