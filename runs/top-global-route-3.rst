Top global route 3: the mended top RTL on interim slice views, and a second balance
=================================================================================

The top's RTL changed (node 0's LINK rule across a fabric reset, the sensor's
configuration registers without a reset gate, one ring reset flop per
partition), and the feedthrough's flops are placed in bit order again with the
global route hook letting a repair pass end on RSZ-3009. Before the top is
built on the release run's final slice views, we ran the new top from
synthesis through the global route stage in a scratch build, with the stage
scripts run by hand at four threads. The safety partition's views came from
its final database of release run 2. The slice had only reached its global
route, so its views were written from that database with placement-estimated
parasitics (``set_wire_rc -clock -layers {M4 M5 M6}``). They put the mean
clock arrival at the slice's registers at 284.3 ps at SS. These views are
estimates, so none of the figures below is a sign-off figure.

Bit-order floorplan
-------------------

The stages ran through without an error (floorplan 10 s, power grid 75 s,
global placement 56 s, placement 59 s, clock tree 95 s, global route
1,668 s). The clock tree stage balanced the top's register groups and the
partitions to within 31.6 ps of each other on placement estimates. On the
global route's parasitics the groups then spread again, with those on the
hub's side of the trunk latest:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route stage
     - Setup at SS
     - Hold
   * - before repair
     - +33.4 ps
     - -60.1 ps (``clk``), -61.2 ps (``ring_clk``)
   * - end of the stage
     - +7.0 ps
     - +5.7 ps at FF, +29.7 ps at SS

The hold passes added 559, 0 and 827 buffers, and no pass stopped. The
register groups read 584.7 to 707.4 ps at the end of the stage.

A second balance on global-route parasitics
-------------------------------------------

We then tried balancing the fabric clock again inside the stage, after the
first global route: delay cells ahead of each partition pin's driver and each
group's entry buffer, up to the latest, in three rounds of incremental
legalization and routing. Two faults of the tool showed on the way. The
first ``insert_buffer`` of a session that has run no ``detailed_placement``
stops with SIGFPE in ``dpl::Opendp::pointOffMacro``, and the
``detailed_placement`` that sets the placer up moved cells by 1% of the wire
length, so it has to run inside the incremental route. The balance itself
worked on its own terms::

   clk arrivals, before the balance    584.0 to 681.9 ps
   balance on routes, round 0: 18 cells, 763 of 1235 ps asked, target 679.2 ps
   balance on routes, round 1: 12 cells, 252 of 463 ps asked, target 679.2 ps
   balance on routes, round 2: 3 cells, 72 of 207 ps asked, target 679.2 ps
   clk arrivals, after the balance     658.6 to 691.0 ps

Hold before repair improved from -11,225 ps of TNS to -535 ps, and the first
two hold passes needed 116 and 403 buffers. After the legalization that
follows them (1% more wire, one cell moved 58.9 um) and the setup pass,
though, the last hold pass started from 1,119 endpoints at -33.9 ps
(TNS -8,870 ps, where the run without the balance had -880 ps), reached the
pass's 5% buffer limit after 1,266 buffers and stopped the stage::

   [ERROR RSZ-0060] Max buffer count reached.

Where the stage's own legalization moves the new delay cells and taps was
not traced. The balance was therefore not taken into the flow, and the top
of release run 2 is built with the bit-order floorplan alone.
