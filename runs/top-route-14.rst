Top route 14: the top on the clean-checkout partitions
======================================================

This run builds the top from synthesis in ``build/`` with ``make
final-sxb_top THREADS=4`` on commit 3dc5364 (the ECO stage's script taken
in from 484d794 before that stage ran), on the views of slice route 7 and
safety route 11, which the same ``build/`` had just made from a clean
checkout. Beside top route 12 it has the changes that top route 13 led to:
the sensor halo's west strip closed to the global router by obstructions on
M2 to M6, a middle pair of 0.544 um M7 straps on each partition's pins, and
the ECO stage with the top's own layer table, a 20% electrical margin and
the top's global routing settings. The detailed route ran at twelve threads.
A full ``signoff run --record`` followed with twelve cores.

Stages
------

From ``build/sxb_top/stage_times.txt``::

   synth 5 s, floorplan 7 s, pdn 70 s, gpl 85 s, place 72 s, cts 98 s
   grt 1295 s, route 2582 s, eco 2751 s, names 5 s, final 79 s, gds 24 s

The global route had no overflow and ended at +18.5 ps of setup at SS and
+10.7 ps of hold at FF, with 489, 1,114 and 2 hold buffers. The detailed
route's markers by round::

   4937 827 474 25 3 3 0

so the route ended clean in its seventh round (2,569 s), with no marker at
the sensor's halo and none at the partitions' straps.

The ECO stage
-------------

On the routed extraction the stage read::

   before: slew misses 27, capacitance misses 0
   setup and hold at SS   clk -4.6 (setup)   8.8 (hold)
   setup and hold at FF   clk 219.1 (setup)  11.9 (hold)

so the global route stood 23.1 ps above the routed figure (39 ps in top
route 11). Repair added 181 buffers and resized 14 cells, and the stage
routed 368 nets again. Its route ended its ten rounds at 55 markers::

   3603 286 174 89 62 62 56 56 55 55

and its extraction read setup +10.0 ps at SS, hold +9.0 ps at FF, and 74
slew misses. Every marker lies in the sensor halo's west strip (x 128.8 to
133.3 um) on the stage's new nets (net16632 to net16709), as M5 and M6
shorts to the halo's obstruction and M4 shorts to the sensor's pins and lane
nets. The strip is closed to the global router only during a full route, so
the stage's incremental route put those nets into the lanes.

What failed or was not checked
------------------------------

The final database comes from the ECO stage, with its 55 markers and 74
slew misses. Sign-off's figures follow below once its run ends.
