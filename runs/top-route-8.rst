Top route 8: the top routed and signed off on the views of slice route 5 and safety route 7
==========================================================================================

Top global route 2 gave the top a global route that converges in 13 extra
rounds and ends with setup and hold met. This run takes that global-route
database (top route 7's tree, on the views of slice route 5 and safety route
7) through detailed routing, the final stage and a full ``signoff run
--record`` (signoff 1.6d). It is the first top run since top route 5 to reach
sign-off, and it replaces top route 5's figures in ``tb/pending``. The
partitions' own latest runs are newer (slice ECO 1) or were not signed off
(safety routes 8 and 9), so the top's views here are those of slice route 5
and safety route 7.

The stages ran in a separate checkout with its own build folder, ``make
build/sxb_top/route.odb THREADS=4 -o build/sxb_top/grt.odb`` and then ``make
final-sxb_top`` with ``-o`` on the routed database and the partitions' final
files, so that nothing upstream was rebuilt. The checkout was brought to the
commit of this landing before the final stage and the sign-off run, which
changes only the top's names script among the files those two read.

Detailed route
--------------

The detailed route took 2,742 s at twelve threads on 380,353 um of wire
(top route 5: 14,228 s, on about 606,000 um of global route). Its 20 rounds
left 158 markers::

   markers 4579  934  674  192  176  169  167  166  166  166
   markers  160  160  155  155  155  155  155  158  158  158

150 of them lie at the sensor: in the west strip of its halo and at its pins
on the west edge (x 120 to 139 um, y 160 to 189 um). The sensor's pins sit
on M4 at x = 133.07 um, the halo keeps one M4 lane to each of them and closes
M1 to M6 elsewhere. Nets that arrive at the halo's edge climbed to M5 and M6
inside the halo and ran their M4 wire against the lanes' edges, which the
router reports as shorts to the obstruction and M4 spacing to it::

   violation type: Short
        srcs: obstruction: ... net:net10957
        bbox = (129.9360, 176.0830) - (129.9600, 176.1710) on Layer M5
   violation type: Metal Spacing
        srcs: obstruction: ... net:net10957
        bbox = (128.9480, 176.0760) - (129.9710, 176.1120) on Layer M4

The marker nets are the sensor's own: 18 of its inputs (``cfg_we``,
``cfg_data``, ``rd_ack``, ``ring_clk``, ``sns_clk``) and 15 of its outputs.
The configuration inputs and ``rd_ack`` (16 of them) come from wire
buffers that repair placed at y = 54.5 to 55.9 um, about 116 um south of the
sensor, so they arrive on M7 and drop toward their pins where the pins are,
inside the halo, through the closed M5 and M6. The outputs have buffers just west of the halo and leave on their M4
lanes, yet they too end with M4 spacing markers against the lanes' edges, so
a lane of one wire width and the layer's spacing on either side is too
narrow for the router's wire there. Buffering the inputs west of the halo
like the outputs, and lanes wide enough for the end-of-line rules, are the
changes that this points to. Neither is made yet.

The other eight are V6 and M6 shorts to VSS at slice 0's west pins (x 10 um,
y 260 to 271 um) and at the safety partition's north-east corner (x 211.8 um,
y 31.9 um). No ECO stage ran (``ECO_sxb_top=0``).

Final stage and a naming fault
------------------------------

The final stage's own report at SS gave setup +9.6 ps and hold +4.7 ps, and
+6.5 ps of hold at FF. Its first netlist failed sign-off's structure and
equivalence checks and stopped its activity bench::

   fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (output1615, safety_out_1), ...
   fail drivers: 6 nets with drivers that can fight ...: fault_alarm, fault_status[0], ...

The top's floorplan buffers the safety partition's fault outputs beside their
pins and moves each output port to the buffer's side. The net on the
partition's pin kept the port's name, so the written netlist declared it as
the port itself: the partition pin drove ``fault_alarm`` directly, beside the
buffer chain that the port buffer also drove. The top's names script before
the final stage now renames such a net (``fault_alarm_source``), the final
stage ran again from the same routed database, and the second sign-off run
found no loop and no fighting driver.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Top route 5
     - Top route 8
   * - setup at SS, functional mode
     - -133.8 ps (65 endpoints)
     - +2.1 ps (``ini1_hdr[13]`` to ``u_boundary.u_feed0/slice_in_dest[9]``)
   * - hold at FF / TT / SS
     - -34.8 / -24.1 / -1.3 ps
     - +6.5 / +20.9 / +6.8 ps
   * - slew pins over 0.32 ns at SS (functional)
     - 567 (2.146 ns at ``test_mode``)
     - 14 (0.431 ns at ``_7230_/A1``)
   * - clock pins over 60 ps of slew at TT
     - 27 (143.5 ps)
     - 18 (68.7 ps at ``u_boundary.u_feed3/slice_inject_enable``)
   * - port registers' clock skew
     - 58.5 ps at SS (limit 46.9)
     - within the limit
   * - router markers, LVS shorts
     - 118, 12
     - 158, 8 in the layout check and 5 in LVS
   * - static drop VDD / VSS
     - 1.86% / 2.33%
     - 2.11% / 2.58% (limit 1.5%)
   * - taps, crossings
     - 17 cells over 30 um, crossings unlisted
     - pass, pass

Setup and hold now pass at every corner and mode on the partitions' views.
The port registers arrive from 502.6 to 555.1 ps at SS in the final stage's
report, the top's registers within 28.3 ps of their mean of 526.8 ps, and
the latest register, inside a partition, 589.6 ps behind the die's ``clk``
pin, against the aim of 500 ps.

.. image:: img/sxb_top_route8_final.png
   :width: 70%

The full run ended ``SIGNOFF FAIL sxb_top (not signed off): 21 passed;
failed: slack; open: routing, ir, drc, lvs, clocks, electrical, levels``. The
slack check failed only because the pending list still held top route 5's
slack row. With the row removed, ``signoff run --only slack`` on the same
build passed all its items::

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.9375 setup_slack_ns=0.002051 hold_slack_ns=0.006549
 DRC found 1,546 M4.W.3 markers on the 186 windows
that sign-off draws, the SRAM-grid via pads of the pending row, and none of
top route 5's M9.W.5, V8.AUX.1 and M4.S.2. The levels check finds no run of
the partitions' own that judged the GDS the top merged, since this build
used copies of their files. Power in the sustained workload is 16.75 mW.

The project's own checks on the full run's final database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result (top route 8)
   * - keep-out
     - FAIL: 23 of 22,060 signal nets on M1 to M6 over the sensor and its
       halo, the nets of the markers at its pins; no cell in the halo
   * - feedthrough
     - PASS: all 288 bits through exactly two flops, in order, not inverted
   * - sensor interface, SS and FF
     - PASS: configuration hold at FF 42.4 ps beyond the 80 ps margin, the
       least of the figures
   * - sensor supply
     - PASS: VDDS drop 0.661 mV and VSS rise 1.395 mV, 0.294% against 1%

Flat timing was not run, because it reads the partitions' own full runs,
which this build's folder does not have.

Not checked
-----------

The partitions whose views the top reads are not the latest builds, and
neither partition is signed off, so the levels check cannot pass. The sensor
markers need a pin access that the lanes do not give, and that was not
worked on. The static drop grew with the new partitions' currents and was
not analysed here. No ECO stage ran on the top.
