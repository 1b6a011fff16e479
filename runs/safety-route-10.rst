Safety route 10: a minimum on the compare budgets
=================================================

Safety routes 8 and 9 left the compare inputs' hold at FF open, because the
window between hold at FF and setup at SS was about 18 ps at the 80% inputs.
Both sides of that boundary had a minimum delay of zero, so the safety
partition's hold check counted none of the slice register's clock-to-output.
Every compare and error output of a slice leaves an ``SDFHx1`` (at least 36
ps from clock to output at FF) through its output buffer alone. The budgets
now say so: each slice holds these outputs for 15 ps after its reference
edge (minimum output delay -15 ps), and the safety partition's inputs carry a
minimum input delay of 15 ps, in the functional and the shift mode. The
specification's section on partition timing budgets gives the derivation,
and the ``[[timing.port]]`` entries of both partitions carry the new
minimums, so sign-off checks the SDC against them and flat timing checks
both sides.

``make final-sxb_safety abstract-sxb_safety THREADS=4`` rebuilt the
partition from its floorplan with the new functional SDC (commit 2df3931),
and a full ``signoff run --record`` followed (signoff 1.6d).

Shift mode
----------

The first full run failed only on hold in the shift mode, where the shift SDC
still had a zero minimum on these inputs::

   fail hold/shift/FF: -0.007721 ns (at least 0), cmp_flag[0] to flag_q[0]$_SDFF_PN0_/D; 56 of 4111 endpoints miss

The same registers drive these outputs in shift, so both shift SDCs now carry
the same minimum, with a shift-mode entry for these ports in each
configuration. ``signoff run --only slack,sdc`` then passed 36 of 36 slack
items and the SDC checks, and the second full run signed off. Its first,
failing run also wrote a row to ``signoff.csv``.

Results
-------

From ``build/sxb_safety/*.log`` and the second full run. Safety route 9's
figures are those of its record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Safety route 9
     - Safety route 10
   * - global route, setup at SS / hold at FF
     - -3.0 / -5.3 ps
     - +8.1 / +7.5 ps
   * - hold buffers after global route
     - 937
     - 832
   * - detailed route
     - 3,801 s, 4 markers left to the ECO stage
     - 3,231 s, no marker
   * - ECO stage
     - 1,052 s, one marker left
     - 48 s, no change needed
   * - sign-off setup / hold (worst mode and corner)
     - +6.5 / -7.8 ps (FF)
     - +18.4 / +6.9 ps (TT)
   * - static drop VDD / VSS
     - passed
     - 0.38% / 0.33%
   * - sign-off verdict
     - FAIL (routing; slack on its pending row)
     - PASS, 28 checks

The full run ended::

   SIGNOFF PASS sxb_safety: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: img/sxb_safety_route10_final.png
   :width: 70%

The M3 marker that route 9 left at the compare inputs' pins on the west edge
is gone. With the 15 ps the hold repair at global route no longer needs
buffers there, so the rows at those pins are no longer crowded.

What is open
------------

The project's utilization check fails on this run's final database, 64.4%
against the accepted 53 to 62% (1,390.5 um² of cells over the core less the
SRAMs and their halos). The slice side of the new minimum is checked by the
slice's own sign-off run, which this run does not include, and flat timing
across the levels has not been run on these views. The top has not yet been
built on this run's views.
