Safety physical 1: ECO stage crash, router markers at a log SRAM, static drop
=============================================================================

This record takes up the three physical faults that safety route 5 left in
the safety partition: the ECO stage's stop on ``DRT-1231``, the two router
markers at a read output of ``u_log.u_buffer1_high``, and the static drop of
1.18% at the SRAM clock buffers. All three are fixed in the flow scripts, so
that they hold when the partition is rebuilt. Every run below used four
threads (``THREADS=4``, ``ROUTE_THREADS_sxb_safety=4``) on a copy of the
safety build of safety route 5. The new grid was rebuilt from the power grid
stage through detailed routing as safety route 6.

ECO stage stop (DRT-1231)
-------------------------

The ECO stage of safety route 5 resized 15 cells and stopped in the second
repair round of its detailed route::

   eco changes: 0 new cells, 15 resized, 0 removed, 0 moved by legalization, 32 nets to route (2 for router markers)
   [ERROR DRT-1231] Pin test_lane\[27\]$_DFF_P_/SE does not have access point

The flop of ``test_lane[27]`` stands in the east channel at (108.65,
39.42) um, far from every resized cell, which all sit in the west channel.
Its scan enable pin (``SDFHx1``) is a 1 um bar on M2, and the routed wire of
its net (``net1742``) ends on the bar at x = 108.870 um, which is a gcell
line (191 x 0.57 um). The pin's access point lies at 108.873 um. A repair
worker whose box ends on that line finds the wire's end on the pin inside its
box and no access point inside it, and the router stops.

The repair round came there because of markers that the ECO stage did not
make. Reading the unchanged routed database of safety route 5 into a fresh
session and running one routing round over it gives 98 markers where the
routing stage had reported 2::

   Viol/Layer          M1     M2     M5     V5
   CutSpcTbl            0      0      0      1
   Metal Spacing       35     61      1      0

The 96 new ones are all on clock nets (``clknet_0_u_ring_node.request_clock``
12, ``clknet_0_u_log.u_write_gate.GCLK`` 11, and so on) next to the rails at
their buffers' pins, among them four at ``u_injector.beat_clock`` within a
micron of the ``test_lane[27]`` flop. These nets carry the tree stage's
non-default rule (``CTS_NDR_6``). The router tapers such a wire at its pin,
and read back from the database the tapered pieces are held to the rule's
doubled spacing. The same 35 and 61 stood unchanged in the crashed ECO run's
first two rounds, and the earlier ECO trials of safety routes 2 and 3 started
from 184 and 235 markers for the same reason.

The ECO stage now takes the non-default rule off every net that it does not
route again, just before its detailed route (sign-off checks the default
rules only). Resizes that keep the cell's width now stay in place during
legalization. In the failed run they were shuffled among the grown cells'
sites by up to 9.7 um. On the same routed database of safety route 5 the
stage then ran to the end::

   eco changes: 0 new cells, 15 resized, 0 removed, 0 moved by legalization, 32 nets to route (2 for router markers)
   non-default rules taken off unchanged nets: 25
   markers after each round: 97, 12, 10, 10, 1, 1, 1, 1, ...
   detailed route: 601 s
   eco stage: 625 s

The one marker left is the V5 cut spacing at ``u_log.u_buffer1_high.rd_out[41]``
(95.57, 13.22 um), since that database has the old grid (see the next
section). The stage's setup repair did not help. Its two size-ups
(``hold2332`` to ``BUFx3``, ``hold2344`` to ``BUFx4f``) found room only
17.8 um away in the full top rows of the west channel, and setup at SS went
from -1.0 ps to -19.2 ps, while hold at FF stayed at -6.7 ps. With the
same-width swaps free, the move had been 12.6 um. A setup pass restricted to
threshold voltage swaps was tried with ``-match_cell_footprint``, but the
platform's Liberty gives no footprints and the pass sized up the same three
cells, so that trial was stopped and is not in the flow.

Router markers at ``u_log.u_buffer1_high``
------------------------------------------

``u_log.u_buffer1_high`` (R0, x 116.33 to 133.05 um) has its pins on its
west edge. Its read outputs run west to the log's read multiplexers in the
middle column, across ``u_log.u_buffer1_low`` (x 88.84 to 105.56 um). Over
that SRAM its grid lays M5 pairs 0.408 um wide every 1.08 um, which leaves
gaps of 0.192 um between pairs. The routed net of ``rd_out[41]`` zigzags
over ``u_buffer1_low`` on M6 with M5 jogs in those gaps (at x 88.96, 91.26,
96.59, 99.90 and 104.84 um), and the jog at 96.588 um puts its V5 pad 11 nm
from the VSS strap at 96.157 to 96.565 um::

   Metal Spacing M5, net:u_log.u_buffer1_high.rd_out[41] net:VSS, (96.565, 13.173) - (96.576, 13.291)
   Lef58CutSpacingTable V5, net:u_log.u_buffer1_high.rd_out[41], (96.576, 13.216) - (96.600, 13.248)

The global router counts the tracks in those gaps as free, so it gives such
nets M5 guides over the SRAM (signals use 7.9% of M5 in the partition). The
routing stage's markers of safety route 4 stood at the same place. The power
grid stage now puts an M5 routing obstruction over each SRAM of a partition,
so that signals cross the SRAMs on M6 only and change track in the channels.
The obstruction is made after ``pdngen``, so that it does not move the SRAM
grids.

Static drop
-----------

Sign-off's drop check on the final database of safety route 5, in its own
folder, repeats the recorded figures::

   fail drop/VDD: 1.1809 % (at most 0.5), 8.27 mV at clkbuf_macro_4 (19.008, 42.39)
   fail drop/VSS: 0.92543 % (at most 0.5), 6.48 mV at clkbuf_macro_3 (26.298, 42.12)

Its drop map puts every node above 0.5% in the top two rows, in the west
channel (x 15 to 30 um) and the middle channel (x 60 to 75 um). Below the
last M6 pair the worst node is 0.42%. The SRAM clock pins sit at the top of
every SRAM, so their ``BUFx16f`` buffers stand in the top rows at the channel
edges. The grid halo keeps the core straps 1 um from each SRAM, so the west
channel (x 18.3 to 27.1 um between halos) held a single M5 pair, at 22.44 um,
3.4 um from ``clkbuf_macro_4``. The buffers fed their 18 nm rails over that
distance, 3.3 um above the last M6 pair.

Four grids were compared on the tree database of safety route 5 with
OpenROAD's own drop analysis at default activity. These figures are
estimates for choosing the grid, not sign-off figures:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 at 5.4 um, 8 M6 pairs at 5.4 um (safety route 5)
     - 0.95%
     - 0.92%
   * - M5 at 5.4 um, 9 M6 pairs at 5.088 um (a pair over the top rows)
     - 0.80%
     - 0.70%
   * - M5 at 2.7 um, 8 M6 pairs at 5.4 um
     - 0.35%
     - 0.34%
   * - M5 at 2.7 um, 9 M6 pairs at 5.088 um
     - 0.28%
     - 0.27%

The rails to the nearest M5 strap carry most of the drop, so a pair over the
top rows alone does little. The safety partition now takes its core M5
straps at 2.7 um and keeps its M6 pins as they were, so the top's grid over
them does not change. The slice keeps 5.4 um. On the global-route database
of safety route 6 the same estimate gives 0.36% on VDD and 0.35% on VSS,
against 0.95% and 0.92% for safety route 5's tree database.

Safety route 6
--------------

``make route-sxb_safety`` rebuilt the partition from the power grid stage
with both grid changes (power grid 11 s, global placement 34 s, placement
15 s, tree 38 s, global route 309 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Safety route 5
     - Safety route 6
   * - signal M5 capacity, global route
     - 81,629
     - 70,562
   * - overflow, global route
     - 0
     - 0
   * - setup at SS, global route
     - -1.7 ps
     - -5.3 ps
   * - hold at FF, global route
     - -9.0 ps
     - -0.6 ps
   * - ``clk`` insertion and register spread (SS late), global route
     - 274.5 ps, 34.2 ps
     - 280.8 ps, 44.4 ps
   * - hold buffers
     - 670
     - 780
   * - drop estimate VDD / VSS, tree or global route
     - 0.95% / 0.92%
     - 0.36% / 0.35%
   * - router markers by round
     - 3911, 695, 547, 44, 19, 19, 8, ...
     - 4784, 1377, 1144, 386, 330, 166, 140, 103, 86, 79, 44, 42, 37, ...

The detailed route converges much more slowly than that of safety route 5.
The first round's extra markers are mostly on M3 (309 spacing, 160 shorts),
which fits the twice as many M2-to-M5 via stacks in the channels, each with
its M3 and M4 pads, but that was not traced.

Not checked
-----------

* Safety route 6 had not finished its detailed route when this record was
  written, so its markers, its sign-off drop and its timing on extracted
  parasitics are not in this record. The sign-off drop figure of the new
  grid is therefore still open, and the estimates above stand in for it.
* The ECO stage was run with the new script on safety route 5's routed
  database only, not on safety route 6.
* The ECO stage's setup repair worsened setup by 18 ps on safety route 5 and
  was left as it is.
* The top's grid was not rebuilt over the new views.
