Top route 15: the top's grid and ECO stage fixed on top route 14
================================================================

This run rebuilds the top in ``build/`` from its power grid on, on the views
of slice route 7 and safety route 11, with two changes from top route 14:

* the VDDS M9 strap takes the centre of the VDD strap nearest the sensor's
  centre, so that pdngen leaves out only that VDD strap, and the VSS strap
  on the die's centre line, over the safety partition's centre, is kept;
* the ECO stage keeps the feedthrough's spans and repeaters and the sensor's
  pin lanes out of repair (617 nets, 288 cells), and repairs slew and
  capacitance at 5% on extraction instead of 20%.

It ran with ``make eco-sxb_top THREADS=4`` on commit 54144a6 (the
partitions' views held with ``-o``, see *The partitions* below), then with
``make eco2-sxb_top`` and ``make final-sxb_top THREADS=4`` on commit
d154a5a, which adds the top's second ECO pass and the bump plan of the new
grid. The detailed routes ran at twelve threads. A full ``signoff run
--record`` with twelve cores followed each ECO pass.

Stages
------

From ``build/sxb_top/stage_times.txt``::

   pdn 68 s, gpl 58 s, place 64 s, cts 91 s, grt 1020 s, route 2572 s
   eco 1666 s, eco2 1154 s, names 10 s, final 148 s, gds 40 s

The placement is top route 14's: the grid change touches M9 only. The global
route read +18.5 ps of setup at SS and +10.7 ps of hold at FF, as in top
route 14, and the detailed route's markers by round were the same::

   4937 827 474 25 3 3 0

The ECO stages
--------------

On the routed extraction the first pass read 27 slew misses, setup -4.4 ps
at SS (clk) and hold +11.9 ps at FF. Repair found 32 nets at the 5% margin,
added 21 buffers and 2 hold buffers and resized 5 cells, and the stage routed
55 nets again (the 20% margin of top route 14: 181 new cells, 368 nets). Its
route ended clean::

   869 39 13 5 5 0

and its extraction read setup +12.4 ps at SS, hold +1.3 ps at FF, and 16
slew misses. The full sign-off on that database (23 passed) failed hold by
1.2 ps at FF on one input port's path (``ini2_hdr[12]`` to
``u_boundary.u_feed2/slice_in_dest[14]``), inside the stage's 5 ps hold
margin, and ``ir`` stopped on the bump plan's VDDS points, which still stood
on the old strap; its VDD and VSS drops were 1.35% and 1.40%. The second
pass added one hold buffer and routed two nets (no marker in its first
round): setup +12.4 ps at SS, hold +11.9 ps at FF, 16 slew misses.

The 16 slew misses are the routed database's own 27 less those on nets that
repair took. Repair re-estimates a net that it buffers on placement wires
and puts the buffer beside the driver, so it does not reach the others,
whose routes detour (see the pending row ``sxb_top:electrical``). A trial of
the first pass with OpenROAD's detailed-routing parasitic source
(``est::set_parasitics_src detailed_routing`` in place of the placement
estimate) stopped in repair with RSZ-0074 (no global route tree for a net),
and was not taken further.

Sign-off
--------

The full run on the second pass's database (``signoff run --record -j 12``)
ended::

   SIGNOFF OPEN sxb_top (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Top route 14
     - Top route 15
   * - slack (every mode and corner)
     - passed (+6.0 ps setup, +6.7 ps hold)
     - passed (+10.2 ps setup at SS, +10.0 ps hold at FF)
   * - routing
     - 55 markers
     - passed, no marker
   * - lvs
     - 3 shorts
     - passed
   * - ir
     - VDD passes, VSS 1.5037% (limit 1.5%)
     - passed: VDD 1.35%, VSS 1.31%, VDDS 0.08%
   * - electrical
     - 74 slew pins (worst wire10235/A, 0.687 ns)
     - 16 slew pins at SS (worst npu_rd_out[99] D, 0.501 ns)
   * - drc
     - 1,546 M4.W.3 (the 'tool:' row)
     - 1,546 M4.W.3, the same (the 'tool:' row, tried again)

The project's own checks (flat timing, keep-out, sensor supply, utilization
and the rest of ``make project-checks``) did not run to their end on this
run's databases: their run was stopped with the machine, and its partial
figures are not taken. They are taken up again in the release run.

The partitions
--------------

The ECO stage's script changed, so the partitions' ECO stamps changed as
well, although only the top's branch of the script differs. Their ECO
stages ran again from their routed databases in a second checkout with its
own build folder (``make`` of their GDS and views): the safety partition's
``eco.odb`` and the slice's ``eco.odb`` and ``eco2.odb`` came out
byte-identical to slice route 7's and safety route 11's, so their final
stamps did not change and nothing after them ran. Those stamps and
databases were then copied into ``build/``. While the top ran, ``make`` was
told with ``-o`` not to remake the partitions' views and GDS.

A trial that was not kept
-------------------------

The floorplan places the feedthrough's flops in the database's order, and
the south stage's column 9 (``npu_rd_out[90]`` to ``[99]``) met a tap cell
after column 10 was placed and slid 35 um east to the strip's end, away
from its pins and repeaters. Placed in bit order, every flop stood within
0.76 um of its column, but the rebuilt top's global route stage stopped in
its first hold repair (RSZ-3009: ``insert_buffer`` failed on
``wire9322/Y``, with no loads given). That floorplan was taken back out;
three of the 16 slew misses are that column's D pins.

Picture
-------

``img/sxb_top_route15_die.png``, drawn by ``flow/die_image.py`` from this
run's final GDS.
