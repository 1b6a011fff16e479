Top route 13: a rehearsal on stand-in slice views
=================================================

This run builds the top from synthesis on the flow of commit 82e1c2f (top
route 12's sensor lane guides, closed M4 strip and M7 edge straps) while the
slice was still being rebuilt, to find where top route 12's detailed route
had stalled. It read the views of safety route 11 and stand-in views of the
slice written from that rebuild's global-route database (its abstract and a
timing model on global-route parasitics), in a folder of its own, with
``make route-sxb_top THREADS=4 ROUTE_THREADS_sxb_top=7`` and ``-o`` on the
partitions' views, followed by ``make eco-sxb_top``. The stand-in slice
timing is not the signed-off slice's, so this run's timing figures say
nothing about the top's sign-off; its routing and its parasitics do.

Where the markers were
----------------------

The routing stage now writes its markers after every round. By round::

   5359 1055 615 62 55 52 52 35 35 35 35 35 ... 35 (20 rounds, 5,297 s at 7 threads)

All 35 markers left after the eighth round lie at the sensor halo's west
edge, at x 128.9 to 129.8 um::

   Metal Spacing  M4  128.948 171.048  obstruction  net:net9498
   Short          M5  129.648 171.027  obstruction  net:net9498
   Short          M6  129.637 171.072  obstruction  net:net9498

Twelve nets (ring, test lane and feedthrough repeater nets, and two sensor
output nets beyond their buffers) run M4 into the open pin lanes and climb
to M7 through the halo's M5 and M6 obstruction. Their global-route guides
put them there: net9498 had an M4 guide from x 81.51 to 129.96 um and M5,
M6 and M7 guides in the gcell at x 129.39 to 129.96 um, inside the halo.
The region adjustment of 1.0 on M4 over the strip had not closed the lanes
(36 nets other than the sensor's own had M4 to M6 guides in the strip), and
the gcell that straddles the halo's edge (x 128.82 to 129.39 um) lies only
0.13 um outside it. No marker lay at the partitions' edge straps.

The fix, tried on this run's tree database with the global route alone:
obstructions on M2 to M6 over the halo's west strip, from 0.7 um west of
the halo to 1 um short of the sensor's pins, that stand only while the
router routes the whole design. A first trial with M4 to M6 closed left 20
nets in the strip, moved onto M2 and M3 in the straddling gcell; with M2 to
M6 closed 6 remain, all in the gcell row along the halo's south edge
outside it, and the route had no overflow.

Parasitics
----------

The ECO stage read setup at -70.7 ps at SS on the routed extraction (global
route: +0.1 ps) and 47 slew misses, the worst 876 ps::

   u_boundary.u_feed2/slice_test_lane[0]$_DFF_P_/D  320.000  876.210 -556.210 (VIOLATED)
   load_slew9127/A                                   320.000  870.534 -550.534 (VIOLATED)
   u_safety/cmp_syndrome[64]                         320.000  808.243 -488.243 (VIOLATED)

These nets run 90 to 180 um along the channel above the safety partition on
M2 and M3 (net9128: 176 um of M2, 107 um of M3, 39 um of M4), as their
global-route guides put them. The global-route estimate of the stage's own
database already read 708 ps at ``load_slew9127/A`` (1,169 ps with the
slice's M2 and M3 figures), so the stage ends with slew misses that its
single slew pass, made before its legalizations and incremental routes,
does not see. A slew pass after each incremental route was tried on this
run's database: its own incremental route stopped with GRT-0183 (heap underflow
in 3D maze routing, net ``clk_delay_net10455``), and the pass was taken out
again. The ECO stage repairs slew on the extraction instead: it found 166
pins within its 20% margin and added 161 buffers.

The ECO stage
-------------

After the stage's route (36 markers) its own extraction read setup at
-1,010.0 ps at SS and 147 slew misses. The stage's incremental global route
had run without the top's settings, so M7 was closed over the partitions
and the new buffers' nets went round them::

     3  122.1   30.3   43.8  989.3 ^ wire17422/Y (BUFx16f_ASAP7_75t_R)
     1   20.5  145.4 1351.6 2340.9 ^ wire9137/Y (BUFx16f_ASAP7_75t_R)

The stage now sources the top's global routing settings for its incremental
route.

Static drop
-----------

Sign-off's ir check on this run's global-route database (wired with rough
stand-in signal wires for the activity, in a scratch folder) read VDD 2.01%
and VSS 1.87%, worst at the safety partition's centre (145.0, 29.5 um). Each
M6 pin's middle draw point took 2.5 to 2.9 mA over up to 8 um of 0.288 um
M6 and four V6 cuts to the nearest lattice strap. A pair of 0.544 um M7
straps centred on each partition's pins brought the figures to VDD 1.30% and
VSS 1.47% there, with the grid check passing. The pair takes about 21 M7
tracks at the middle of every partition, where the clock trunk ran.

What failed or was not checked
------------------------------

No final database was written and nothing of this run was signed off. The
fixes above were judged at global route and on the drop analysis only.
