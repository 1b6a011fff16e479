Safety route 11: the safety partition rebuilt from a clean checkout
====================================================================

This run builds the safety partition from synthesis in an empty ``build/``
with ``make final-sxb_safety views-sxb_safety THREADS=4`` on the flow of
commit 82e1c2f, the routing stage at four threads, and signs it off with a
full ``signoff run --record`` (signoff 1.6d). The flow differs from safety
route 10's only in the ECO stage's rewrite (fresh routing sessions), in
settings that apply to the top alone, and in the routing stage writing its
markers after every round.

Stages
------

From ``build/sxb_safety/stage_times.txt``::

   synth 15 s, floorplan 10 s, pdn 13 s, gpl 39 s, place 11 s, cts 26 s
   grt 246 s, route 3303 s, eco 38 s, final 23 s, gds 2 s, views 42 s

The detailed route's markers by round::

   4215 735 641 98 36 29 28 26 26 11 6 6 1 1 1 1 1 3 0

The ECO stage read +6.8 ps of setup at SS and +6.0 ps of hold at FF on the
routed extraction, found no slew or capacitance miss, and changed nothing.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Safety route 10
     - Safety route 11
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS / hold
     - +18.4 ps / +6.9 ps
     - +6.6 ps / +6.0 ps
   * - Static drop VDD / VSS
     - 0.38% / 0.33%
     - 0.38% / 0.31%
   * - Signal wire length
     - 79,177 um
     - 79,271 um
   * - Utilization (project check)
     - 64.4%
     - 64.4%

The routed wires differ from safety route 10's (94 um more wire), although
the stages that make them read the same scripts and settings, and setup came
out 11.8 ps lower. Where the two builds first part was not traced. The
partition still passes.

What failed or was not checked
------------------------------

The project's utilization check fails at 64.4% against the accepted 53 to 62%
(its pending row). The sign-off run's DRC deck ran on 36 of the die's 70
windows, as sign-off draws them.
