Top route 12: the sensor's lane guides and the partitions' edge straps, on slice ECO 2's first pass
================================================================================================

This run builds the top from synthesis with three changes of this landing:
the sensor's pin nets take straight M4 guides along their lanes after each
global route, with M4 over the halo's west strip closed to the global
router; each partition gets a VDD and a VSS M7 strap at both side edges,
inside the floorplan's M7 edge strips; and the top's layer table is the one
refit on top route 8. It reads the views of slice ECO 2's first pass (pass
A, which signed off OPEN at -1.2 ps; the signed-off eco2 result was not
ready when the top started) and of safety route 10, in a folder of its own,
with ``make final-sxb_top THREADS=4 ECO_sxb_top=1`` and ``-o`` on the
partitions' files, the detailed route at twelve threads.

Before the run, the lane guides were tried on top route 10's global route
in a detailed route of the sensor's 82 nets alone: 45 markers (20 M5 and 21
M6 shorts at the sensor) went to none, every pin reached on M4 from the
west, and the keep-out check passed on those nets. With the 669 nets near
the halo kept, 3 markers remained on ``u_feedthrough.north_stage[281]``,
which came down from M7 into a lane's gcell; closing M4 over the strip is
the change made for that. The edge straps were tried on top route 10's
final database with its grid rebuilt: ``signoff run --only ir`` read VDD
2.06% and VSS 1.90% (2.79% and 2.84% before), still worst at the safety
partition's centre (145.0, 29.5 um), since sign-off draws a partition's
current at the middle and both ends of each M6 pin and the safety partition
draws 3.4 times a slice's current per unit area.

Stages
------

Global route took 1,171 s with one round of overflow repair and ended at
+1.4 ps of setup at SS and +10.1 ps of hold at FF, with 1,093 and then 22
hold buffers. Every global route in the stage gave the 41 sensor nets their
lane guides. The detailed route's markers by round::

   5288 1034 621 125 89 89 81 81 80 80 80 79 79 75 75

What failed or was not checked
------------------------------

The detailed route stopped converging at about 80 markers from its fifth
round on (77 in its nineteenth), where top route 11 (without the lane guides)
had fallen to 58, all at the sensor. The run was stopped in its last round,
before the router wrote its database and marker report, so where the markers
lie is not known, and no final database, ECO stage or sign-off check was
run on it.
