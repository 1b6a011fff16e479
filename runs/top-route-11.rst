Top route 11: the refit top layer table and the ECO stage at the top, on slice route 6's views
=============================================================================================

This run tried two things that top route 10 had left out, before the
sensor's lane guides and the new grid were ready: the top's layer table
fitted again on top route 8's extraction (M7 0.192 fF/um, was 0.128), and
the ECO stage at the top (``ECO_sxb_top=1``), whose detailed route now runs
in fresh sessions. It read the views of slice route 6 (routed database, no
ECO stage) and of safety route 10, in a folder of its own, with ``make
final-sxb_top THREADS=4 ECO_sxb_top=1 ROUTE_THREADS_sxb_top=8`` and ``-o``
on the partitions' files. The sensor still had top route 10's lanes and
guides. No final database was written and nothing was signed off.

Stages and figures
------------------

Global route took 1,636 s beside two other runs and ended at +11.6 ps of
setup at SS and +10.0 ps of hold at FF (top route 10: +3.9 ps and
+10.0 ps). The detailed route took 5,118 s at eight threads and left 58
markers, every one at the sensor's pins, as in top route 10.

The ECO stage read the routed database's extraction::

   before, setup and hold at SS   clk -27.4 (setup)   8.5 (hold)
   before, setup and hold at FF   clk 232.1 (setup)   10.0 (hold)
   max slew  wire9206/A  320.000  514.931  -194.931 (VIOLATED)   (8 pins)

so the global route's +11.6 ps was 39 ps above the routed figure, with the
refit table. Repair added 23 buffers and resized 2 cells, reaching +16.6 ps
on its own figures, and the stage routed 69 nets again (20 of them for the
route's markers). Its detailed route ran 2,476 s at eight threads, ended
its ten rounds with 52 markers, all at the sensor, and read on its own
extraction::

   after: slew misses 23, capacitance misses 0
   after, setup and hold at SS   clk 17.2 (setup)   8.1 (hold)
   after, setup and hold at FF   clk 231.1 (setup)   8.9 (hold)

The stage then stopped on the summary's pattern after its route (the fault
fixed in the flow since), so no final database was written.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top route 10
     - Top route 11
   * - Setup at global route, SS
     - +3.9 ps
     - +11.6 ps
   * - Detailed route markers
     - 61, all at the sensor
     - 58, all at the sensor
   * - Setup on the routed extraction, SS
     - -7.2 ps (final stage)
     - -27.4 ps (ECO stage, before repair)
   * - Setup after the ECO stage, SS
     - not run
     - +17.2 ps, 23 slew misses

What failed or was not checked
------------------------------

The ECO stage mended setup but left three times as many slew misses as it
found, on nets that it had not listed before; they were not read one by
one. Its route at the top takes 41 minutes at eight threads and cleared none
of the sensor's markers. The top's global route still reads its setup
nearly 40 ps above the routed figure, so the correlation target of about
20 ps is missed at the top. No sign-off check ran on this run.
