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
The ECO passes, the final stage, the GDS, the top's full ``signoff run``,
its scan shift and the project's checks had not run when this record was
written, so the mended top has no sign-off figure from this run. Its
databases up to the detailed route are in the run's build folder.
