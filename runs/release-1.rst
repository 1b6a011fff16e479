Release run 1: one make signoff from a clean checkout
=====================================================

This run is the release run: ``make signoff SIGNOFF_JOBS=6`` in a fresh
clone of commit 9ec6bc6, with ``build/`` empty, on a machine whose caches
held nothing from earlier runs. ``make signoff`` builds the slice and the
safety partition side by side, gives each its full ``signoff run
--record``, then builds the top on their views and gives it its full run,
and ends with ``make project-checks``. The thread counts are the flow's
pinned ones: four for every stage but the detailed routes, which run at
eight threads for the slice, four for the safety partition and twelve for
the top. Where a partition signed off, ``make release-LEVEL
SIGNOFF_JOBS=6`` (``signoff run --release``) followed in the same build
while the top was built. Sign-off is signoff 1.6d.

The partitions
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``sxb_slice``
     - ``sxb_safety``
   * - full run
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - ``--release`` run
     - SIGNOFF PASS, 28 checks passed (``record`` compared)
     - SIGNOFF PASS, 29 checks passed (``record`` compared)
   * - setup at SS
     - +10.2 ps (``u_primary/u_route_table`` to ``u_primary/slot_lane[39]``)
     - +16.3 ps
   * - hold at FF
     - +6.3 ps
     - +6.5 ps
   * - static drop VDD / VSS
     - 0.467% / 0.433% (limit 0.5%)
     - 0.382% / 0.311%
   * - power (TT, workload)
     - 24.31 mW
     - 33.74 mW
   * - signal wire
     - 536,990 um (as in slice route 7)
     - 79,241 um
   * - slew and capacitance
     - no pin over (worst slew 0.305 ns at SS)
     - no pin over (worst slew 0.302 ns at SS)

Stage times, from ``build/LEVEL/stage_times.txt`` (seconds):

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 7 7 7 7 7 7 7 7 7

   * - Level
     - synth
     - floorplan
     - pdn
     - gpl
     - place
     - cts
     - grt
     - route
     - eco
     - eco2
     - final
     - gds
   * - slice
     - 55
     - 10
     - 38
     - 370
     - 209
     - 606
     - 1,967
     - 4,480
     - 2,183
     - 1,398
     - 127
     - 8
   * - safety
     - 12
     - 7
     - 11
     - 30
     - 15
     - 34
     - 235
     - 2,238
     - 340
     - (one pass)
     - 21
     - 1

The slice took 3.2 hours from RTL to GDS (3.8 hours in slice route 7, on
another machine) and the safety partition 0.8 hours.

The slice repeated slice route 7 exactly: its detailed route's markers by
round were ``34056 7943 7108 627 109 12 1 1 0``, its ECO stage read -14.2 ps
of setup at SS on the routed extraction, -0.4 ps after the first pass and
+10.2 ps after the second, and every figure that its full run wrote to
``signoff.csv`` is the one already there.

The safety partition did not repeat safety route 11. Its detailed route's
markers by round were ``4223 643 584 134 49 44 44 3 3 0`` against ``4215 735
641 98 36 29 28 26 26 11 6 6 1 1 1 1 1 3 0``, so the routes part at the
first round, and the route took 2,238 s against 3,303 s. Its ECO stage read
+1.4 ps of setup at SS, resized one cell and routed two nets, and sign-off
read +16.3 ps of setup (+6.6 ps in safety route 11) and 30 um less wire.
Safety routes 10 and 11 had already parted in the same way (see that
record). Where the builds first part was not traced; the partition signs
off in each of them.

The top
-------

The top's part of the run started once both partitions had signed off, and
had not ended when this record was written: its global route stage was
still running after four hours, so the top has no figure from this run and
its README figures remain those of top route 15.

Its stages to the clock tree took 7, 8, 91, 59, 72 and 109 s (synthesis to
clock tree) and read setup +7.3 ps at SS and hold +17.2 ps at SS after the
tree. On the global route's parasitics it then read setup -116.6 ps at SS
(``u_boundary.u_feed2/slice_test_initiator[1]`` to ``u_slice2``) and hold
-121.0 ps (``cfg_rt_data[1]`` to ``u_boundary.u_feed2/slice_cfg_rt_data[1]``
at FF). On the worst setup path the trunk node's wire (one BUFx24 driving
12 delay-cell heads over 570 um of M6 and M7 guides, pins spread over a
438 um box) and the balance delay cells behind it put the launching feed
register at 782.8 ps and slice 2's clock pin at 292.6 ps. Repair took setup
to +2.7 ps and the first hold pass to +10.0 ps with 868 buffers, but the
second hold pass (plain buffers, input paths included) started from 1,140
endpoints at -74.8 ps, ended at -7.5 ps with 0.6% more area, and its
legalization moved every one of 24,528 cells (27% more wire length). The
stage was still in its later passes when the record was written.

A trial top built at the same time in its own build folder, on copies of
this run's partition databases, with the feedthrough's flops placed in bit
order (the floorplan that top route 15's trial had taken back after RSZ-3009),
passed the same global route stage: setup +12.2 ps at SS and hold +10.0 ps
at FF at its end, 1,284 buffers in the second hold pass, 3% more wire length
in its legalization and 20,166 cells, with every feedthrough flop within
1.242 um of its column. The trunk's guides were the same as the release
run's within 40 um. Why the two placements part so far at global route has
not been traced, and the trial was not routed.

The project's checks
--------------------

``make project-checks`` runs after the top's full run and did not run in
this record's time.
