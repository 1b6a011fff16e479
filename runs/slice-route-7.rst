Slice route 7: the slice rebuilt from a clean checkout
======================================================

This run builds the slice from synthesis in an empty ``build/`` with ``make
final-sxb_slice views-sxb_slice THREADS=4`` on the flow of commit 82e1c2f
(detailed routes at eight threads, two ECO passes), and signs it off with a
full ``signoff run --record`` (signoff 1.6d). It is the first slice built in
one go through both ECO passes; slice ECO 2 reached the same point in steps
across a session.

Stages
------

From ``build/sxb_slice/stage_times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Stage
     - Wall time
   * - synthesis to placement
     - 702 s
   * - clock tree
     - 599 s
   * - global route
     - 2,180 s
   * - detailed route (8 threads)
     - 5,781 s
   * - ECO pass 1 (two routing sessions)
     - 2,640 s
   * - ECO pass 2
     - 1,409 s
   * - final, GDS and views
     - 269 s
   * - total
     - 13,580 s (3.8 hours)

The ECO stage read -14.2 ps of setup at SS on the routed extraction, as in
slice route 6. Its first routing session stopped on the same register pin
as before (DRT-1231 at ``u_shadow/g_buffer[3].u_buffer.entry[578]``), and the
second routed clean. The first pass ended at -0.4 ps and the second at +10.2
ps, the figures of slice ECO 2 to the tenth of a picosecond.

Sign-off
--------

``SIGNOFF PASS sxb_slice: 27 passed``. Setup +10.2 ps at SS, hold +6.3 ps,
static drop 0.47% (VDD) and 0.43% (VSS), cell area 8,313.6 um2, signal wire
536,990 um, power 24.3 mW. Every figure that the run wrote to ``signoff.csv``
equals slice ECO 2's, so the routed slice repeats exactly from a clean
checkout at these thread counts.

What failed or was not checked
------------------------------

The project's utilization check still fails (61.5% against the accepted 51
to 60%). Why the ECO's first routing session loses the access point of the
same register pin in every pass is still not known.
