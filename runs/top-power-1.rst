Top power 1: the columns' supply, the nested SRAMs' pins in the GDS, and slew at the top
========================================================================================

Top route 8 failed three sign-off checks that this run takes up on its own
database: the static drop (VDD 2.11% and VSS 2.58% against the top's 1.5%),
1,546 M4.W.3 markers of the KLayout deck, and slew (14 data pins over 0.32 ns
at SS, 18 clock pins over 60 ps at TT). The grid and the GDS were rebuilt on
top route 8's final database, the grid in a scratch session and the GDS
through make, and each was judged with ``signoff run --only`` in a folder of
its own. The slew fixes change the tree and the global route. The tree stage
ran again through make on top route 8's placement, whose stamp matched by its
hash, with ``-o`` on the partitions' files::

   make grt-sxb_top THREADS=4 -o build/sxb_top/place.odb \
     -o build/sxb_slice/final.gds -o build/sxb_safety/final.gds

The global route stage that followed did not finish (see the last section).

Static drop in the columns
--------------------------

The ir check's voltage files show where the drop builds up. Across the east
column (x 280 to 289.5 um) the drop is flat, 13.3 to 13.6 mV on average at
every x beside slice 1, while along the column it rises from 2.7 mV in the
middle band and 4 to 6 mV in the north and south strips to 14.8 mV halfway up
each pair of slices. So the column was fed only at its ends, and the current
ran up and down it on the column's own M9 and M7 straps. The west column
reads the same (14.7 mV VDD at x 7.5, y 122.8 um).

None of the bump points reaches a column. The outermost bump columns stand at
x 25 and 265 um, and their 16 um pads cover no M9 strap over a column, so
bumps.tcl rightly gives the columns no source. The specification's power plan
puts the bumps on a 40 um array centred on the die and the sensor, so there is
no bump to add there, and the fix has to come from the grid.

In the slice bands the columns' M8 straps (1.6 um, the top's pattern) stopped
at the slice's edge, where the slice's own M8 straps (0.288 um pairs above its
pins and 2 um straps between them) began at other heights. The only link was
an M9 strap that straddles the edge, and only one net has one in each column
(VDD in the east, VSS in the west). VSS in the east column was cut off most:
the slices' VSS M8 ended at x 274.4 um, 8 um short of the column's first VSS
strap. The check's current files show it plainly: across x = 280 um no current
crosses on any layer in the slice bands, and at y = 221 um the column's VDD M9
strap alone carries 0.82 mA along the column.

The slices' M8 straps now belong to the core grid and run across the whole
core, through both columns, at the slices' own pitch and heights. Over the
slices they are the same straps as before (checked strap by strap against top
route 8), and in the columns they meet the columns' M7 and M9 straps. The
top's own 1.6 um pairs stay out of the slice bands by the 1.89 um the slices'
halo kept before. The safety partition keeps its own M8. Two details came up
in the scratch runs. A first version left the slice grids' M8 to M9
connection in place, which put a second copy on 2,400 VDD and 2,240 VSS vias,
so over a slice only the core grid connects M8 to M9. And three lone VDD
straps of the top's pattern whose VSS partner would enter a slice band
(y 54.3, 189.3 and 308.1 um) are left out, since pdngen drops a single strap
made 1.1 um from one of an earlier call.

On top route 8's final database with the grid rebuilt from these scripts::

   PASS drop/VDD   0.81643 % (at most 1.5), 5.71 mV at clk_tap_6L11105 (110.322, 305.91)
   PASS drop/VSS   0.83871 % (at most 1.5), 5.87 mV at clkbuf_leaf_7_clk_leaf_6L11104 (107.73, 308.34)
   PASS drop/VDDS  0.094429 % (at most 1.5), 0.661 mV at u_sensor (142.948, 179.64)

The east column's worst cell now drops 4.4 mV. The worst points moved to the
north strip's top rows, under the clock leaves of group 6L.

SRAM pins in the merged GDS
---------------------------

The flow's GDS step (``flow/gds.py``) leaves the SRAMs empty at every level,
since the kit has no layout for them. In the safety partition's own run it is
sign-off that draws each placed black box as its LEF pins, and it counts
markers inside those pins as the abstract's own. At the top the SRAMs sit
inside the merged partition, where sign-off draws nothing, so each 0.408 x
0.096 um via pad of the SRAM grids stood alone on M4 and broke M4.W.3.

The top's GDS step now draws the LEF pins into the nested SRAM cells. With
every pin drawn, on top route 8's database (run ``drc-1``), the deck found no
M4.W.3 but 29 M4.S.2 markers. With the supply pins alone and the new grid
(``drc-2``) the same 29 remained, so they do not come from the signal pins.
They sit where the kit's fakeram_256x64 LEF ends a supply stripe 24 nm from
the signal pin beside it, and the partition's wire into that pin ends 36 nm
from the stripe (for example 106.221 and 106.257 um at y 9.80 um, rd_out[0]
of ``u_log.u_buffer0_high``). In the partition's own run sign-off counts
markers inside a black box's pins as the abstract's own. The step therefore
draws the supply pins alone and keeps each stripe end 40 nm (M4's spacing)
clear of any signal pin level with it, which moves 69 of the 110 stripe ends
of a fakeram_256x64 by 16 nm and none of the fakeram7_64x28's.

On top route 8's final database, its GDS streamed again through make
(``drc-3``)::

   FAIL  drc   3 of 4 items passed, 1740 s
         fail pending/*: nothing fails under the pending row sxb_top:drc: remove the row
         note: 132711 markers lie in 19 rules that stock blocks break too, and are not judged

The deck finds no marker beyond the stock rules. This change was not taken
into the flow. It draws stand-in shapes into the hand-off GDS, trimmed where
the kit's LEF would break a rule, to make up for a black box that sign-off
leaves empty when it is nested in a partition. The top's GDS step keeps the
SRAMs empty, and the ``sxb_top:drc`` row stays in ``tb/pending`` as a limit
of the sign-off command, with these figures. The stock markers are top route 8's, rule by rule
(132,711; drawn whole, the stripes had added 34 M4.S.3 and 2 M4.S.4). On the
windows drawn, the new grid adds no rule beyond the stock ones either
(``drc-2``: 2 more markers each of M8.S.6 and M8.S.8, and 4,086 fewer of
V7.M8.AUX.2).

Slew at the top
---------------

Every pin over the limit in top route 8, from its final database and
extraction (SS, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 10 10

   * - Pins
     - Driver and net
     - Wire
     - Global route estimate (ps)
     - Extracted (ps)
   * - ``_7230_/A1``, ``_7218_/A1``, ``_7227_/A1``, ``_7224_/A1``
     - ``sensor_out_2`` to ``_6`` (BUFx4f beside the sensor), fanout 1, to
       the ring node's read mux in the south strip
     - 178 um, 162 um of it on M7 in one span
     - 146 to 170
     - 330 to 431
   * - ``npu_rd_out[284]`` flop D
     - ``feed_repeater_284`` (BUFx6f), fanout 1
     - 165 um, 162 um on M7 in one span
     - 115
     - 332
   * - ``hold14634/Y``, ``wire10783/A``
     - HB4xp67 of the first hold pass, after the ring node's ``link_ring``
       flop, fanout 1
     - 48 um, 45 um on M7
     - 227
     - 364
   * - ``u_slice0/test_lane[32,34,58,61]`` and their INVx1 drivers
       ``u_boundary.u_feed0/_220_``, ``_223_``, ``_247_``
     - INVx1 behind feed 0's test-lane flops in the middle band, fanout 1
     - about 57 um of M7 over slice 1
     - 208 to 252
     - 321 to 371

At global route every one of them was below the 256 ps that repair aims at
with its 20% margin, so ``repair_design`` left them. Two things made the
estimate short. The top's layer RC in ``flow/common.tcl`` was fitted before top
global route 2 doubled M7's capacity over the partitions, and M7 now carries
164 mm of the top's 360 mm of signal wire. Fitted again on top route 8 (``make
layer-rc`` with the flow's own extraction of the final database), M7 takes
0.192 fF/um where the table had 0.128, and the medium nets above extract at
about 0.26 fF/um. The long single spans add the error that the flow document
describes for long repeater spans: the extraction puts a span's coupling on
one node, and slew comes out 2.5 to 2.9 times the estimate. The hold buffer
came from the stage's first hold pass, after which no design repair runs.

The clock pins over 60 ps at TT are the 18 registers of one leaf net of group
1L (``u_boundary.u_feed3``'s test and configuration registers in the channel
above the safety partition, x 66 to 74, y 51 to 55 um). Their leaf buffer, a
BUFx12f, stood at (66.9, 3.8) um in the south strip, 48 um below them, and so
did all eight leaf buffers and the root of that leaf tree. The tree builder
placed them there already in the clock tree stage, with the rows beside the
safety partition 1% full. It did the same less badly elsewhere: 35 of the
leaf trees' buffers stood more than 15 um from the centre of their loads
(group 4L's 19 leaves about 24 um from theirs).

Two changes follow. The top's row of the layer RC table holds the figures
fitted on top route 8, and the top's tree script moves each leaf-tree buffer
that stands more than 10 um from the centre of its loads there, with its
dummy loads, before the balance legalizes them.

Read with the new figures, top route 8's own global-route database puts the
four test lanes and their three inverters at 259 to 303 ps, above repair's
256 ps, so the stage's ``repair_design`` would now take those 7 pins. The
hold buffer's net reads 283 ps, but that buffer comes from a hold pass after
the stage's only design repair, and a hold pass stops only at the 320 ps
limit itself. The sensor outputs (204 to 230 ps) and feedthrough bit 284
(159 ps) stay below 256 ps. Their error is the extraction's, which no layer
figure follows, and only a repair on extracted parasitics sees it. The ECO
stage's design repair, run in a scratch session on top route 8's final
database and extraction, found 18 nets over at its 5% margin and mended them
with 3 resized cells (both INVx1 to INVx2, the HB4xp67 to BUFx2, which its
hold passes would have to make up) and 17 buffers, which leaves no pin over
on its own figures. That session neither legalized nor routed, and the top
skips the ECO stage (``ECO_sxb_top=0``). So 7 of the 14 pins have their cause
fixed at global route, and the other 7 need the ECO stage, or sensor output
buffers and a feedthrough repeater that drive their spans harder, which the
floorplan places.

The tree stage with the move ran in 102 s and moved 46 buffers. No leaf-tree
buffer then stands more than 15 um from its loads (35 before). Group 1L's
eight leaves stand at y 50.0 to 55.4 um beside their registers, and its mean
arrival after the balance is 555.5 ps at SS (550.5 before) against the target
of 560.0 ps. The balance took 53 delay cells (54 before). A scratch session
routed the new tree's database as the global route stage does, before any
repair, and read the clock slew at TT on its estimate: 3 clock pins of
registers and partitions over 60 ps, the worst 72.2 ps at
``u_slice0/ring_clk`` (a slice's pin, which sign-off's count of 18 did not
include), and 16.6 ps at ``u_feed3/slice_inject_enable``. Top route 8's
global-route database, read the same way, has 50 over, the worst 77.6 ps at
that register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top route 8
     - This run
   * - static drop VDD (signoff ir, top route 8's database)
     - 2.11% (14.8 mV, east column)
     - 0.82% (5.71 mV, north strip)
   * - static drop VSS
     - 2.58% (18.1 mV, east column)
     - 0.84% (5.87 mV, north strip)
   * - worst drop in the east column, VDD
     - 14.8 mV
     - 4.4 mV
   * - sensor VDDS
     - 0.094%
     - 0.094%
   * - DRC markers beyond stock rules (signoff drc, 186 windows)
     - 1,546 M4.W.3
     - none (132,711 of stock rules, as before), with the nested SRAMs' supply pins drawn; not taken into the flow
   * - of the 14 pins, those over repair's 256 ps at SS on top route 8's global route
     - 0 (115 to 252 ps, old figures)
     - 9 (new figures), 7 of them on nets that the stage's design repair sees
   * - leaf-tree buffers over 15 um from their loads (tree stage)
     - 35 (group 1L's at 50 to 56 um)
     - 0
   * - register clock pins over 60 ps at TT, global-route estimate
     - 50 (77.6 ps at ``u_feed3/slice_inject_enable``)
     - 3 (72.2 ps at ``u_slice0/ring_clk``), before repair

What failed or was not checked
------------------------------

No top has been built on the new grid, the new layer figures or the new tree,
so the ``tb/pending`` rows for the ir, electrical and clocks checks of top
route 8 stay, each with this run's figures added. The figures for the grid
come from top route 8's final database with its grid rebuilt in a scratch
session (``pdngen`` on a copy, the signal wires left as routed), which is how
the slice's M5 change was tested in slice placement 5. The grid also changes
``build/sxb_top/pdn.odb`` from the pdn stage on, but its M9 straps, and so the
bump list that ``make bumps-check`` compares, stay as they were. Three lone
VDD straps of the top's 1.6 um pattern are gone (y 54.3, 189.3 and 308.1 um),
and the new worst point, in the north strip at y 308.3 um, lies beside the
last of them.

The partitions draw no current in the top's ir check, as in top route 8
(their instance power is 0 in its script, since no run of their own judged
these files), so the figures hold the top's own cells only.

The flow has changed its hold repair since top route 8's tree was built (the
HB delay cells stay off paths from input ports, whose hold waits for global
route). The tree stage from the current scripts therefore ends with those
paths 88.8 ps short at SS (a run without the move ended alike), and the global
route stage's plain-buffer hold pass started 117.4 ps short on 1,644
endpoints. It was stopped in that pass, 20 minutes into the stage, so no
global-route database of this run exists, and setup, hold, overflow and area
at global route were not measured. The layer figure change moves every stamp
of the top and, since the table lives in ``flow/common.tcl``, of the
partitions too, so it was not taken into the flow yet and waits for the
partitions' next rebuild.

The move's effect on the leaf nets' slew after routing and extraction, and the
ECO stage's legalization and route on the top, were not checked. The drawn
supply pins are the kit's LEF pins, not a layout of the SRAMs, which the kit
does not have.
