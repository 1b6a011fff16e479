Slice route 5: compare results' second stage, partition clock 2 and resized scan flops
======================================================================================

This run rebuilt the slice from synthesis with the RTL and flow of commit
ab44a9a: the second register stage of the compare results (slice compare 3)
and their 75% port budgets, the tree of partition clock 2, the global route
stage of global route repair 1, and a dont-use list that lets repair resize
a rising-edge scan flop or change its threshold voltage. ``make
final-sxb_slice abstract-sxb_slice THREADS=4`` ran every stage at four
threads and the detailed route at eight, with no ECO stage
(``ECO_sxb_slice=0``). The full ``signoff run --record`` followed (signoff
1.6d).

Before it, the placement of slice route 4 was taken through the tree of
partition clock 2 and the changed global route stage alone. It ended at
-84.0 ps at SS (TNS -7.88 ns) with hold met, and its worst paths launched
from scan flops at RVT::

   369.5 ^ u_compare.g_flips[2].u_flips/announced_middle[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    95.9  465.4 ^ u_compare.g_flips[2].u_flips/announced_middle[4]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)

From the kit's Liberty at SS, ``SDFHx1`` takes about 82 ps from clock to
output at 1.4 fF at RVT, 62 ps at LVT and 51 ps at SLVT. The scan flops were
on the dont-use list, so repair could swap the threshold voltage of every
gate on such a path but not of the flop that launched it. The list now bars
only the falling-edge scan flops. Repair swapped 128 of the 10,893 scan flops
(126 to SLVT, 2 to LVT), and the placement stage ended with setup met on
ideal clocks, where slice route 4 ended it at -18.3 ps.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS (ps)
     - TNS (ns)
     - Hold FF (ps)
     - Hold buffers
   * - placement (ideal clocks)
     - met
     - 0
     - not measured
     - 0
   * - clock tree
     - -13.7
     - -0.26
     - met
     - 5,116
   * - global route
     - -64.7
     - -5.97
     - +10.0
     - 5,270
   * - final (extracted)
     - -32.6
     - -0.63
     - +7.7
     - 5,270

The comparator no longer leads. The worst paths at global route and at the
final stage run in the primary's route table, from ``beat_select`` through
the lookup and its SEC-DED correction to the test slot (``slot_target``,
``slot_lane``)::

   u_primary/beat_select[38]$_SDFF_PN0_ -> u_primary/slot_target[0]$_DFFE_PP_  -32.6 ps (final)

The end of global route lies 32.1 ps below the final extraction, outside the
20 ps that the correlation aims at. Slice route 4 was 16.9 ps apart.

Clock tree
----------

Arrival of ``clk`` in ps from ``flow/clock_report.tcl``, late at SS and early
at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slice route 4, final
     - Tree stage
     - Global route
     - Final
   * - insertion at SS
     - 428.1
     - 377.2
     - 398.7
     - 355.8
   * - register spread, SS late
     - 91.6
     - 35.4
     - 39.6
     - 35.8
   * - register spread, FF early
     - 42.4
     - 23.3
     - 25.5
     - 25.7
   * - clock gates, SS late
     - 215.2 to 302.5
     - 216.1 to 247.2
     - 227.9 to 259.7
     - 197.0 to 227.7

The spread now meets the 40 ps that the tree aims at at every stage. The
insertion, 355.8 ps on extracted wires, is still above the 300 ps aim.

Detailed route
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Markers after each round
     - Time
   * - slice route 4
     - 33,441, 8,009, 6,940, 463, 101, 37, 18, 14, 14, 0
     - 83.6 minutes
   * - slice route 5
     - 31,982, 6,855, 5,694, 340, 39, 24, 19, 4, 4, 0
     - 92.7 minutes

The route ran beside the safety partition's build and a top global route,
16 threads on 15 cores for most of its time, so its time is not comparable
to route 4's alone.

Stage times
-----------

From ``build/sxb_slice/stage_times.txt``: synthesis 55 s, floorplan 10 s,
grid 34 s, global placement 340 s, placement 191 s, clock tree 570 s, global
route 2,644 s, detailed route 5,828 s, final 108 s, GDS 7 s. The slice took
2 hours 43 minutes from RTL to GDS. The global route stage took 44 minutes
against route 4's 26, in its three repair passes.

Utilization
-----------

The final database holds 8,724 um² of standard cells in a 13,505 um² core
(64.6%): flops 29.4%, logic 20.5%, buffers and inverters 8.8% (among them the
scan enable's tree of 1,000 buffers and the 962 slew and capacitance buffers
of global route), hold buffers 3.9% (5,110 cells, 521 um²), and the tree
2.0%. The project's check accepts up to 60%, so it
fails. The hold buffers grew from 3,896 in slice route 4. Most of them sit
on the input buffers' entry registers, which a clock gate and two buffer
levels clock. At FF their leaf arrives about 40 ps after the ungated
``beat_lane`` registers that feed them, with no common path to credit
because the two trees part at the ``clk`` pin.

Sign-off
--------

The first full run ended ``SIGNOFF FAIL sxb_slice (not signed off): 24
passed; failed: electrical; open: ir, slack``. The electrical check passes,
and failed only because slice route 4's slew row was still in
``tb/pending``. With that row removed a second full run with ``--record``
wrote the figures to ``signoff.csv``. The open checks::

   fail setup/func/SS: -0.032621 ns (at least 0), u_primary/beat_select[38]$_SDFF_PN0_/QN to u_primary/slot_target[0]$_DFFE_PP_/D; 85 of 21850 endpoints miss, by 0.6213 ns in all
   fail output_setup/func/SS: -0.003181 ns (at least 0), cmp_exact$_SDFF_PN0_/QN to cmp_exact; 3 of 402 endpoints miss, by 0.006549 ns in all
   fail drop/VSS: 0.53529 % (at most 0.5), 3.75 mV at output651 (269.055, 29.16)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off figure
     - Slice route 4
     - Slice route 5
   * - setup at SS
     - -64.5 ps, 165 endpoints, 5.30 ns
     - -32.6 ps, 85 endpoints, 0.62 ns
   * - output budgets at SS
     - ``cmp_syndrome[11]`` -25.5 ps (281.25 ps inside)
     - ``cmp_exact`` -3.2 ps (234.375 ps inside)
   * - slew pins over 0.32 ns at SS
     - 4 (worst 0.360 ns)
     - 0
   * - static drop VSS
     - 0.523%
     - 0.535%
   * - router markers
     - 0 after 83.6 minutes
     - 0 after 92.7 minutes
   * - power, sustained workload
     - 24.4 mW
     - 23.8 mW

Routing, DRC, LVS, equivalence, gate-level simulation, clocks, crossings,
mutants and the die-area goal pass. The second register of ``cmp_exact`` was
meant to sit at its pin, and it misses its quarter of the period by 3.2 ps,
so its placement was not checked against that intent.

Not run on this database: the ECO stage, flat timing, and the correlation
check.
