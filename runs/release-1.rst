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

The top's part of the run started once both partitions had signed off. Its
figures are added here when its stages and its full run have ended; until
then the top's figures in the README remain those of top route 15.

The project's checks
--------------------

``make project-checks`` runs after the top's full run and has not ended
yet.
