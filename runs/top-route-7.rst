Top route 7: the top's tree on the views of slice route 5 and safety route 7
============================================================================

This run built the top from synthesis with the flow of commit 5a219f9 (the
channel above the safety partition closed to global placement, from top
global route 1) on the views of slice route 5 and safety route 7, at four
threads: ``make grt-sxb_top THREADS=4``. Stage times: synthesis 5 s,
floorplan 8 s, grid 70 s, global placement 55 s, placement 61 s, clock tree
91 s.

Clock tree
----------

The views give the slice 267.2 ps of insertion (239.8 to 294.5 ps across its
registers) and the safety partition 213.8 ps (188.5 to 239.1 ps), where
slice route 4's view gave 315.9 ps. The trunk drives each partition's pin
that much earlier than the top's own registers::

   clk arrivals at clock tree stage, after the balance, SS, midway between early and late (ps)
   u_safety/clk      561.1   pin 347.3, view 188.5 to 239.1
   u_slice0/clk      560.0   pin 292.8, view 239.8 to 294.5
   u_slice2/clk      570.0   pin 302.9, view 239.8 to 294.5
   port registers    3149    539.1  551.6  570.5   spread 31.4
   top registers: mean 551.3 ps, farthest 19.2 ps from it
   latest register behind the clk pin: 597.4 ps (partitions by their view's latest path)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at the tree stage (SS)
     - Top route 6
     - Top route 7
   * - setup WNS, TNS
     - -15.5 ps, -0.04 ns
     - -0.3 ps, -0.0003 ns
   * - hold at SS / FF
     - +16.4 / +13.9 ps
     - +17.4 / +14.6 ps
   * - top registers about their mean
     - 572.9 +- 17.7 ps
     - 551.3 +- 19.2 ps
   * - port registers' spread
     - 27.9 ps
     - 31.4 ps
   * - latest register behind ``clk``, partitions included
     - 644.4 ps
     - 597.4 ps
   * - hold buffers
     - 3,884
     - 3,522

The port registers stay inside sign-off's 46.9 ps skew limit at this stage.
The insertion from the die's ``clk`` pin to its latest register, 597.4 ps,
still misses the 500 ps that the top aims at. The slice's own tree is 267.2
ps of it.

Global route
------------

The route converged with no overflow after 73 extra rounds, in 36.8 minutes
(the stage's route step with pin access took 2,326 s), on 606,621 um of
wire. Top global route 1 routed the same floorplan after 28 rounds, and a
rerun of that record from the same database took about 52, so the router
does not repeat at four threads and the floorplan leaves it little room.
The longer route cost timing. Before repair the estimate gave::

   tns max -258736.4
   tns min -365091.0
   clk   -426.2   (hold, SS)
   clk  -1111.2   (setup, SS)

Top global route 1 started its repair at -534.5 ps of setup and -51.3 ps of
hold, and top route 5 at -1,544.2 and -196.1 ps. Repair of slew and
capacitance added 2,115 buffers on 1,004 nets, and the setup pass ended far
short, on the feedthrough::

   final |     141 |    1118 |        0 |      0 |     0 |    -0.0% | -415.448 |  -121075.2 |  -138521.0 |    553 | npu_rd_out\[150\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3083 endpoints with hold violations.

Top global route 1 closed the same feedthrough paths to +4.2 ps after its
28-round route, so the 73-round route's detours are the likeliest cause, but
the feedthrough's routed length was not measured. The stage was stopped in
its hold pass, so its end figures are not in this record. Top global route 2
found the cause of the long route and ran the stage again on this tree.

Not run: detailed route, final stage and sign-off of the top on these views.
