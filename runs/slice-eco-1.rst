Slice ECO 1: the ECO stage on slice route 5's routed database
=============================================================

Slice route 5 took its final database straight from the detailed route, so
no repair had run on extracted parasitics. Its full sign-off run missed setup
by 32.6 ps at SS in the primary's route table and the ``cmp_exact`` output
budget by 3.2 ps. This run puts the ECO stage (``flow/eco.tcl``) between that
detailed route and the final stage, on the same routed database, and signs
the result off in full.

The stage extracts the routed database, repairs slew, setup and hold at SS
and FF on those parasitics, legalizes the new and grown cells, and routes
only the nets that it changed. It ran twice. A first trial on a copy of the
routed database, at four routing threads, used the stage's old bound of 10
setup iterations. The recorded run used the flow of this landing, with up to
30 setup iterations and a plain-buffer hold pass after the delay-cell pass,
through ``make final-sxb_slice abstract-sxb_slice ECO_sxb_slice=1 THREADS=4
-o build/sxb_slice/route.odb`` with the detailed route at eight threads. The
``-o`` keeps slice route 5's routed database, whose stamps predate this
landing's change to the top's routing hook. The full ``signoff run --record``
followed (signoff 1.6d).

Repair
------

The extraction that the stage reads agreed with sign-off's: both runs began
at -32.6 ps and -0.63 ns of TNS. The setup pass worked almost only by
threshold voltage swaps. With 10 iterations it stopped short::

   0* |  0 |   0 | 0 | ... | -32.621 | -2348.0 | -627.6 | 98 | u_primary/slot_target\[0\]$_DFFE_PP_/D
   final |  0 | 148 | 1 | ... |  -5.729 | -1385.1 |  -19.2 | 26 | u_primary/slot_target\[0\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 148 instances: 8 up, 0 up match, 0 down, 140 VT

and with 30 it went on to a positive slack on its estimates, which is why
the stage's bound is now 30::

   final |  0 | 162 | 1 | ... |   0.595 | -1331.9 |    0.0 | 18 | u_primary/slot_lane\[19\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 162 instances: 9 up, 0 up match, 0 down, 153 VT

Hold took 3 HB4xp67 buffers on scan inputs. The legalization placed the six
new cells within 10.2 um, inside the stage's 10 by 2 um limit, and moved no
other cell. The router took up 504 nets again and took the trunk rule off 136
clock nets that it left alone. Its first round found 2,405 markers, which
fell to none after seven rounds in 1,067 s. The stage took 1,512 s in all.

Sign-off
--------

The full run ended ``SIGNOFF OPEN sxb_slice (not signed off): 25 passed;
open: ir, slack``::

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.006552 ns (at least 0), u_primary/beat_select[99]$_SDFF_PN0_/QN
         to u_primary/slot_lane[19]$_DFFE_PP_/D; 16 of 21850 endpoints miss, by 0.05951 ns in all
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 0.53529 % (at most 0.5), 3.75 mV at output651 (269.055, 29.16)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, SS unless noted)
     - Slice route 5
     - Slice ECO 1
   * - setup WNS
     - -32.6 ps
     - -6.6 ps
   * - failing endpoints, TNS
     - 85, -0.621 ns
     - 16, -0.060 ns
   * - ``cmp_exact`` output budget
     - -3.2 ps
     - met
   * - setup at TT
     - met
     - +60.7 ps
   * - hold
     - +7.7 ps
     - +7.9 ps
   * - VSS drop
     - 0.535%
     - 0.535%
   * - cell area
     - 8,724.4 um2
     - 8,725.5 um2
   * - power
     - 23.84 mW
     - 23.85 mW

The 16 endpoints that still miss are the primary's ``slot_lane`` and
``slot_target`` registers behind the route table. On the stage's own
extraction after its route the worst path runs from a route-table entry
register through an RVT inverter and AO22 at the head of the lookup, then
SLVT cells to the end. Its capture leaf arrives 49 ps before the launching
leaf, and clock reconvergence credits 15 ps of it. Repair had ended at +0.6
ps on estimates and the routed result came 7.2 ps lower, since the 504
rerouted nets were timed on placement estimates during repair. The VSS drop
is unchanged, because the ECO stage does not touch the grid. Its fix, a slice
M5 pitch that reaches the east edge, needs a new build from the grid.

.. image:: img/sxb_slice_eco1_final.png
   :width: 100%

Not checked
-----------

No second ECO round was tried on this database. The trial's routed result
(-8.0 ps after 10 iterations) came from a copy of the database outside the
build and was not signed off. The partition's views were written again from
this final database, but the top has not yet been built on them.
