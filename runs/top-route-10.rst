Top route 10: sensor lanes, the columns' grid and moved leaf buffers, on safety route 10's views
===============================================================================================

This run builds the top from its floorplan with the sensor's pin buffers and
168 nm lanes and the M7 edge strips of top route 9, the grid and the moved
leaf-tree buffers of top power 1, one M4 track a lane over the halo's west
strip in global routing, and the M7 edge strips started 20 nm outside the
partitions' edges. It reads the views of safety route 10 (signed off) and of
slice ECO 1 (slice route 5 through the ECO stage), since slice route 6 had
not finished when the top was started. It ran in a folder of its own with
``make final-sxb_top THREADS=4`` and ``-o`` on the partitions' files, and was
judged with ``signoff run --only slack,ir,routing,lvs,clocks,electrical``.
No full sign-off run, DRC run or project check was run on it.

Stages
------

Floorplan to tree 4.5 min, global route 657 s (16 extra rounds), detailed
route 3,153 s at twelve threads, final stage 113 s. At the end of global route
setup was +3.9 ps at SS and hold +17.8 ps at SS and +10.0 ps at FF. The
detailed route ended its rounds with 61 markers (top route 8: 158), every one
of them at the sensor's pins (x 128 to 134 um, y 170 to 190 um): 27 M5 and 27
M6 shorts to the sensor's obstruction, on the sensor's own nets
(``sensor_in_*_net``, the ``ring_clk`` pin net), 4 M4 and 1 end-of-line
marker, and one M4 short between ``sensor_in_14_net`` and
``sensor_in_16_net``. The V6 and M6 shorts at the partitions' edges are gone.

.. image:: img/sxb_top_route10_final.png
   :width: 70%

Sign-off items
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Top route 8
     - Top route 10
   * - slack
     - pass (+2.1 ps setup)
     - fail: setup -10.6 ps at SS, ``ini1_hdr[14]`` to ``u_boundary.u_feed0/slice_in_dest[10]``, 2 endpoints
   * - routing
     - 158 markers, 150 at the sensor
     - 61 markers, all at the sensor
   * - lvs
     - 5 shorts
     - 1 short (``sensor_in_14_net`` to ``sensor_in_16_net``)
   * - clocks
     - 18 pins over 60 ps at TT
     - pass (the check fails only on its stale pending row)
   * - electrical
     - 14 slew pins at SS
     - 13 (worst ``wire9793/A`` 0.375 ns)
   * - ir
     - 2.11% / 2.58%
     - 2.79% / 2.84%, worst at the safety partition (145.0, 29.5 um)

The drop is now read with the safety partition drawing its own current, since
safety route 10 signed off, while top power 1's 0.82% held the top's own
cells alone. Its worst point lies in the safety partition, not in the
columns.

What failed or was not checked
------------------------------

The sensor's nets still climb to M5 and M6 inside the halo at their pins.
The top was not signed off in full, and DRC, the keep-out, sensor interface,
feedthrough and flat timing checks were not run on it. Its slice views are
not the latest slice run's.
