Release run 2: the mended top RTL, from an empty build folder
=============================================================

This run rebuilds every level in one ``build/`` that started empty, on a
machine whose caches held nothing from earlier runs, in a clone of the
repository. The partitions were started at once, from commit 868e5f5, with
``make -j2 signoff-sxb_slice signoff-sxb_safety SIGNOFF_JOBS=6``, while the
top's RTL fixes were written. The clone then moved to the later commits
(ccff7ac, then 181baa1) while that build ran. Their changes reach the
partitions' synthesis inputs (the RTL file list and ``flow/synth.tcl``) but
not their netlists: synthesis ran again on the new commit and wrote both
netlists byte for byte as before, so every later stage's stamp held and no
partition stage ran twice. Both partitions' full runs read the files of
ccff7ac. The top was then built by ``make build/sxb_top/final.gds
build/sxb_top/final.png`` in the same folder. This is not one ``make
signoff`` call, and the figures below say which target gave each of them.
The thread counts are the flow's pinned ones (detailed routes at eight
threads for the slice, four for the safety partition, twelve for the top,
four elsewhere). Sign-off is signoff 1.6d.

The partitions
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``sxb_slice``
     - ``sxb_safety``
   * - full run (``make signoff-LEVEL``)
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed (with the crossing list of ccff7ac)
   * - setup at SS
     - +10.2 ps (``u_primary/u_route_table`` to ``u_primary/slot_lane[39]``)
     - +6.1 ps (``cmp_flag[3]`` to ``flag_q[3]``)
   * - hold
     - +6.3 ps at FF
     - +5.1 ps at TT
   * - static drop VDD / VSS
     - 0.467% / 0.433% (limit 0.5%)
     - 0.382% / 0.325%
   * - power (TT, workload)
     - 24.31 mW
     - 33.74 mW
   * - signal wire
     - as in slice route 7
     - 79,293 um
   * - crossings
     - 4 of 4 items
     - 6 of 6 items: 327 crossings, the pattern command's 84 bits among the
       113 of the command handshake's qualified entry
   * - mutants
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - scan shift on the final database (``make scan-shift-LEVEL``)
     - 12 chains pass (11 of 982 or 983 flops, one of 86)
     - 4 chains pass (478, 481, 474 and 478 flops)
   * - release run (``make release-LEVEL``, commit 725bb53)
     - SIGNOFF PASS, 28 checks passed, the record's 26 figures met
     - SIGNOFF PASS, 29 checks passed, the record's 26 figures met

Stage times from ``build/LEVEL/stage_times.txt``, in seconds: the slice
took synthesis 48, floorplan 9, power grid 29, global placement 346,
placement 179, clock tree 605, global route 2,160, detailed route 4,798,
ECO 2,141, second ECO pass 1,410, final 132 and GDS 9 (3.3 hours, beside the
other runs), and the safety partition synthesis 10, floorplan 6, power grid
11, global placement 25, placement 9, clock tree 27, global route 186,
detailed route 1,987, ECO 35, final 23 and GDS 1 (0.6 hours).

The slice repeated slice route 7 and release run 1 again: its detailed
route's markers by round were ``34056 7943 7108 627 109 12 1 1 0``, and
every figure of its full run is the one on record. The safety partition did
not repeat release run 1: its markers by round were ``4003 637 573 121 36 14
13 13 0`` (``4223 643 584 134 49 44 44 3 3 0`` in release run 1), and
sign-off read +6.1 ps of setup where release run 1 read +16.3 ps. It signs
off in each build, and where its builds part is still not traced.

The safety partition's first full run in this build used the crossing list
of 868e5f5 and passed as well. The full run above, with the pattern command
in the qualified entry and the proven word and log record under the command
handshake, replaced it.

The top
-------

The top's first global route stage stopped in its first repair::

   tns max -3050.4
   tns min -21546.5
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sensor_in_10/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net9324

The sensor's pin buffers are dont_touch from the placement stage on. Repair
at placement had left the configuration nets on wire buffers in the strip
between slices 3 and 2 (``wire9324`` at y 55.35 um), 120 um south of the
sensor's buffers (``sensor_in_10`` at y 174.96 um), and ``repair_design``
then tried to buffer that span at its load. The RSZ-3009 that had stopped a
hold pass of a trial before top route 15 was on ``wire9322/Y``, which drives
``sensor_in_11`` in this build, so it was the same case. The global route
hook now keeps the nets into the sensor's input buffers from repair, and the
stage was run again from the same clock tree database.

Before repair, the worst setup path at SS (-371.1 ps) ran from slice 0's
reset copy in its feed (``u_boundary.u_feed0/slice_rst_n``) to the egress
valid registers of the east column. Its second wire buffer (``wire8905``,
BUFx16f) took 761.8 ps to drive a net with 61 um of M2 and 107 um of M3
guides to nine loads between y 192 and 297 um at x 282 um. Repair buffers
such nets, and the figures after repair are below.

The second global route stage got through its first repair. ``repair_design``
buffered 219 nets (389 buffers), after which no setup path missed, and the
first hold pass (delay cells) placed 594 buffers. The second hold pass (plain
buffers, input paths included) started from 907 endpoints at -55.3 ps
(``u_slice0/scan_in[11]``, TNS -11.6 ns) and placed 2,280 buffers. Its
legalization then moved cells by 5% of the wire length, the setup pass after
it started from -118.4 ps, and the last hold pass started from 1,760
endpoints at -107.8 ps with a TNS of -67.3 ns::

   0 |  3 |  0 | 0 | +0.0% | -107.783 | -67286.797 | u_boundary.u_feed2/slice_test_lane[75]$_DFF_P_/D

Release run 1's stage had gone the same way. What turned hold around in
that legalization was not traced: in the trial of top global route 3 the
same legalizations moved 17 of the 517 clock cells, by at most 1.5 um, and
this run's databases were not written. That run was stopped, and the global
route hook now fixes every cell that drives a clock net for the stage (520
cells), so that the balanced tree cannot move under repair.
A repair pass that reaches its 5% buffer limit (RSZ-0060) now ends there, as
one that meets RSZ-3009 does, and leaves the rest to the later passes and
the ECO stage. The stage ran a third time from the same clock tree database.

With the clock cells fixed, the third stage repeated the second one up to
the same second hold pass (2,280 buffers) and its legalization (5% more
wire), and then it parted from it:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - After the second hold pass's legalization
     - second stage
     - third stage
   * - setup pass, start
     - -118.4 ps, 25 endpoints
     - no endpoint missed
   * - last hold pass, start
     - 1,760 endpoints at -107.8 ps (TNS -67.3 ns)
     - 34 endpoints at -50.6 ps (TNS -0.14 ns, ``u_sensor/cfg_we``)
   * - last hold pass, buffers
     - stopped
     - 40
   * - end of the stage
     - not reached
     - setup +13.1 ps at SS, hold +10.0 ps at FF

The stage took 1,792 s. On its parasitics the top's registers lay within
64.1 ps of their mean of 646.4 ps at SS.

The detailed route took 1,728 s at twelve threads and ended with no marker.
Its markers by round were::

   5459 1033 677 30 1 1 0

On the routed extraction the ECO stage's first pass read setup -44.6 ps at SS
(TNS -0.42 ns), hold +20.8 ps at SS and +10.4 ps at FF, and 8 slew misses.

The ECO passes and the first full run
-------------------------------------

The session that ran the detailed route ended while the first ECO pass was
routing. The next session continued the same build folder with ``make
build/sxb_top/final.gds build/sxb_top/final.png`` on commit 6d5763a, whose
changes since the route are records only, so every stamp up to the routed
database held and the first pass ran again from its start. Its repair
resized six cells (five by threshold voltage) and added 23 buffers, 22 of
them for 21 slew misses and one for hold; its route took 1,151 s::

   pass   slew misses   setup at SS   hold at FF   stage
   eco    1             -7.0 ps       +10.3 ps     1,256 s
   eco2   1             +12.9 ps      +10.3 ps     1,206 s

The second pass resized one cell and routed two nets. The final stage took
98 s and the GDS 29 s.

The full ``signoff run`` on that database (``make signoff-sxb_top
SIGNOFF_JOBS=8``, commit 6d5763a) ended::

   SIGNOFF OPEN sxb_top (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.0 ps at SS (``ini0_data[155]`` to ``slice_in_lane[635]``), hold
+9.2 ps at FF (``sensor_ring_data[23]`` to ``u_safety/ring_in_data[23]``),
drop 1.35% on VDD, 1.31% on VSS and 0.08% on VDDS, power 147.9 mW, mutants
28 of 30 and 20 of 20, crossings 7 of 7 with the corrected lists. Electrical
found one pin over the slew limit in both modes at SS and FF:
``ring_clk_pin_u_slice010460/A`` at 0.3238 ns (limit 0.32), the input of
slice 0's ring clock driver. DRC found 1,440 M4.W.3 markers on its 186
windows, every one inside the outline of one of the seven SRAMs that are
nested in the safety partition (the 'tool:' row, tried again with this
version of signoff).

The clock ECO stage
-------------------

The ring clock's root net runs from its node buffer in the south strip
(151.99, 5.00 um) to ten loads, the farthest slice 0's pin driver at the
north edge (149.75, 302.26 um). On the routed extraction at SS its far pins
read 323.8 ps (slice 0), 308.4 ps (the sensor's driver), 305.7 ps (slice 1)
and 302.9 ps (the node beside the sensor); no other clock pin was above
251.3 ps. The ECO passes repair no clock net, so the pin stayed. The hold
margin into slice 0 on the ring clock was at least 106.2 ps at FF
(``u_slice0/scan_in[11]``), so a later ring clock at slice 0 costs nothing
there.

The new stage (``flow/sxb_top/eco_clock.tcl``, commit 2607f49) put one
BUFx24 in front of that pin, legalized at (161.08, 169.83 um), 14.1 um from
the midpoint's row site, and routed its two nets again (1,239 s, no marker
after five rounds). On its own extraction it read no slew miss, setup
+13.5 ps at SS and hold +10.3 ps at FF; the stage took 1,321 s, the final
stage and GDS followed.

Sign-off of the mended top
--------------------------

The full run on the clock ECO stage's database (``make signoff-sxb_top
SIGNOFF_JOBS=8``, commit 1a9ea3f) ended::

   SIGNOFF OPEN sxb_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

A run before it on the same database (commit 2607f49) was stopped once its
electrical check had failed on the pending row ``sxb_top:electrical`` alone
("nothing fails under the pending row"), and the row was taken out.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - After the ECO passes (eco2)
     - After the clock ECO stage
   * - slack
     - passed: setup +7.0 ps at SS, hold +9.2 ps at FF
     - passed: setup +1.5 ps at SS (``ini0_data[155]`` to ``slice_in_lane[635]``), hold +10.3 ps at FF
   * - electrical
     - 1 slew pin (``ring_clk_pin_u_slice010460/A``, 0.3238 ns)
     - passed, worst ``npu_rd_out[12]`` D at 0.306 ns at SS
   * - drc
     - 1,440 M4.W.3 ('tool:' row)
     - 1,440 M4.W.3, the same ('tool:' row)
   * - ir
     - VDD 1.35%, VSS 1.31%, VDDS 0.08%
     - the same
   * - clocks
     - passed
     - passed: clk port skew 28.1 ps at SS and 44.7 ps at FF (limit 46.9 ps)

Routing (no marker), LVS, crossings (7 of 7, with the corrected lists),
equivalence, gate-level simulation, coverage (100% of lines and branches),
mutants (28 of 30 and 20 of 20), power (147.9 mW) and the rest passed. The
setup figure fell from +7.0 to +1.5 ps on the same input port path, whose
cells the clock ECO stage did not change; its route read every tile again,
and the flow's own extraction read +13.5 ps as its worst setup. The SDC
counts the port's delay from the register nearest the mean clock arrival,
and the route moved the fabric clock's arrivals by a few picoseconds, so
that register changed: read on each stage's own database and extraction,
the path launched from ``u_boundary.u_feed1/slice_test_lane[73]`` at
575.0 ps after the second ECO pass and from ``tgt0_data[221]`` at 585.0 ps
after the clock ECO stage, while its capture clock moved from 512.6 to
517.2 ps (+7.0 and +1.5 ps).

Scan shift and the project's checks
-----------------------------------

``make -k project-checks`` ran on the three full runs of this build::

   scan shift of sxb_top:    58 chains, 0 failures (the partitions' chains inside it)
   scan shift of sxb_slice:  12 chains, 0 failures
   scan shift of sxb_safety:  4 chains, 0 failures
   FAIL setup func SS        WNS -7.9 ps, TNS -38.2 ps, 11 failing endpoints
   FAIL utilization          61.6% (slice, accepted 51 to 60%)
   FAIL utilization          64.4% (safety partition, accepted 53 to 62%)
   PASS sensor_supply        VDDS drop 0.581 mV plus VSS rise 3.041 mV is 0.517% of 0.7 V (limit 1%)
   PASS sensor_cells         0 of 657190 standard cells inside u_sensor and its halo
   PASS sensor_routing       0 of 24700 routed signal nets on M1 to M6 over the sensor and its halo
   PASS config hold FF       worst slack 95.3 ps at u_sensor/cfg_data[0], margin 80.0 ps
   reset X check (gates):    0 failures
   feedthrough:              576 flops, 0 failures
   scan ports:               116 of 116 follow the chains only

SLVT shares were 1.4% (top), 23.1% (slice) and 4.5% (safety partition).
Flat timing met hold (+24.0 ps at SS, +4.0 ps at FF) and the shift mode,
and missed setup at SS on input port paths of the top (``ini0_data[155]``
to ``slice_in_lane[635]`` at -7.9 ps, where the top alone signs off at
+1.5 ps); its partition budgets still miss as in top route 14 (pending row
``flat-timing``). The keep-out check, which found 12 nets over the sensor's
halo in top route 14, passes on this run.

The flat run's misses were all on the top's input ports, and came from
its reference: read on the flat netlist, the top's SDC counts its port
delays from the register nearest the mean over every register, which there
is a slice register (``u_slice3/u_primary/beat_select[123]``, 594.5 ps at
SS) where the top alone takes its own ``tgt0_data[221]`` (585.0 ps in
both). The flat check now reads the top's hand-off SDC, in which every
reference is resolved on the top's final database. Resolved at SS alone,
that file made the flat run miss hold at FF by 19.3 ps on 19 input ports,
since at FF the register chosen at SS is clocked 31 ps before the mean, so
``make handoff`` now writes one SDC for each mode and corner. Read back on
the hand-off views, the top gives its sign-off figures at SS (setup
+1.5 ps, hold +22.7 ps) and at FF (setup +231.3 ps, hold +10.3 ps). The
flat check again, with those files::

   PASS setup func SS     WNS 1.5 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF      WNS 4.0 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup shift SS    WNS 6062.8 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF     WNS 4.0 ps, TNS 0.0 ps, 0 failing endpoints

The partitions' written budgets still miss (24 budget lines, pending row
``flat-timing``), so the check fails.

The own M4.W.3 check over the top's nested SRAMs (``make sram-pin-drc``,
commit bcbf62a, run after the others on the same GDS) stands in for the
DRC item that sign-off cannot judge there::

   PASS sram_pin_drc M4.W.3: 0 markers, 0 in the 7 SRAM windows (1 um margin) and 0 between them, with the LEF supply pins, 14 s
   top_sram_pins_bare: fails as it should (FAIL sram_pin_drc M4.W.3)

On the GDS as streamed, its bad input, the rule finds 12,496 markers over
the SRAMs' whole area (352 in each fakeram7_64x28, 2,860 in each
fakeram_256x64), where sign-off's 186 windows hold 1,440 of them. The kit's
full deck, run once on a clipped copy with the pins drawn (23 min 47 s at
four threads), found no M4.W.3 and 54 M4.S.2, 92 M4.S.3, 3 M4.S.4 and 70
M4.S.5 markers inside the SRAMs' outlines, where the kit LEF's supply
stripes meet the partition's wires; the partition's own run counts those as
the abstract's own, and the check does not judge them.

Stage times
-----------

From ``build/sxb_top/stage_times.txt``, in seconds::

   synth 8, floorplan 9, pdn 76, gpl 49, place 68, cts 83, grt 1,792, route 1,728,
   eco 1,256, eco2 1,206, eco_clock 1,321, names 7, final 102, gds 28

The full run took 20 minutes at eight jobs, its DRC 1,191 s of them.

Picture
-------

``img/sxb_top_release2_die.png``, drawn by ``flow/die_image.py`` from this
run's final GDS of the top, which carries the partitions of the same build.
