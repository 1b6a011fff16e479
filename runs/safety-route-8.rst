Safety routes 8 and 9: the compare inputs' hold window
======================================================

Safety route 7 signed off with hold missing by 13.9 ps at FF on 12 compare
and route-error inputs from the slices, after an ECO stage whose hold pass
inserted nothing. Safety route 8 (commit 3e1ccaa, frozen outline, scan fix)
was still in its detailed route when its section in *Safety route 7* was
written. This record follows route 8 to its end, finds why the ECO stage left
those inputs alone, and tries two fixes: safety route 9, with the HB delay
cells kept off the paths from input ports, and a placement trial that keeps
free sites beside the input capture registers. Route 9 then had a full
sign-off run, which is now the partition's latest.

Why the ECO stage inserted nothing
----------------------------------

We ran the ECO stage's hold pass again on safety route 7's ECO database with
the resizer's debug output. It found the 21 endpoints, and for the compare
inputs it either skipped the endpoint or took its buffers back::

   repair end syndrome_q[61]$_DFF_P_/D hold_slack=-14.089 setup_slack=96.800
    cmp_syndrome[61] hold_slack=-6.003/-14.089 setup_slack=96.800/105.404 fanouts=1
    hold1837/Y hold_slack=-6.003/-14.089 setup_slack=96.800/105.404 fanouts=1
    input67/Y hold_slack=-6.003/-14.089 setup_slack=96.800/105.404 fanouts=1

Repair inserts a buffer only where the setup slack beside it exceeds the
buffer's delay at SS, and with the HB cells open it picks a long delay cell.
With the HB cells barred, the same pass inserted 18 plain buffers and took
``syndrome_q[61]`` to +9.8 ps. Only the three ``route_error_q`` inputs stayed
at -2.4 to -4.9 ps, with 16 to 23 ps of setup left. The ECO stage now runs a
plain-buffer pass after its delay-cell pass.

Safety route 8 to its end
-------------------------

Route 8's detailed route ended after 20 rounds in 4,574 s with one marker, a
short between the M5 obstruction over ``u_injector.u_pattern0`` and its
``rd_out[5]`` pin wire. Its ECO stage first stopped with GRT-0116 in the
incremental route, on the guide of that net, and now allows congestion there
and leaves it to the detailed router. Before repair the compare inputs missed
setup as well as hold::

   0* | ... | -42.275 | -1584.9 | -132.7 | 10 | syndrome_q\[64\]$_DFF_P_/D

The path shows why. An earlier stage's hold pass had put an HB4xp67 on
``cmp_syndrome[64]``, which takes 145.7 ps at SS::

   703.1  960.5 v input external delay
     3.8  964.2 v cmp_syndrome[64] (in)
   145.7 1109.9 v hold1823/Y (HB4xp67_ASAP7_75t_R)
    51.7 1161.6 v input70/Y (BUFx2_ASAP7_75t_L)
   ...
   -42.3   slack (VIOLATED)

The setup pass swapped ten such cells to faster ones (+5.0 ps), hold went
back to -16.0 ps, and the two hold passes inserted 2 and 4 buffers. Five of
the six found no site within 10 um of their nets, and the legalization
without the limit moved them up to 25.1 um. After the ECO stage's route,
setup was -93.6 ps at SS and hold -6.9 ps at FF. Route 8 was therefore not
signed off.

The window at these inputs
--------------------------

The report of ``route_error[0]`` in route 8 shows how little room there is.
The input delay counts from a reference register on another leaf, and the
capture register's leaf comes 20.9 ps early at SS (setup) and 30.7 ps late at
FF (hold), partly real skew and partly the 5% derate on the whole insertion,
for which a reference pin gets no reconvergence credit. The register's
synchronous-reset gate and the flop's scan mux take 34.9 ps of setup time.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - ``route_error[0]`` to ``route_error_q[0]``, route 8
     - ps
   * - budget inside the partition (80%)
     - 187.5
   * - setup uncertainty, setup time, hold uncertainty, hold time
     - -74.2
   * - capture leaf against the reference, SS setup and FF hold
     - -51.6
   * - path delay at SS less the same path at FF (73.9 - 35.1)
     - -38.8
   * - window between hold and setup
     - 22.9 (18.4 as reported, +25.4 setup and -7.0 hold)

A plain buffer takes about 10 ps at FF and 20 ps at SS, so these inputs hold
one buffer and no margin. The ``cmp_syndrome`` inputs, at 75%, have 47 ps
more.

Safety route 9: delay cells off the input paths
-----------------------------------------------

Route 9 (branch of this landing, from the floorplan at four threads) keeps the
HB cells away from the paths that start at input ports. The tree stage leaves
those paths to global route, whose plain-buffer passes take them, and the ECO
stage's plain pass keeps 10 ps of setup instead of 30. The tree stage then
inserted 563 hold buffers (route 8: 703). At the end of global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route stage
     - Safety route 8
     - Safety route 9
   * - setup at SS
     - -42.7 ps
     - -3.0 ps
   * - hold at SS / FF
     - -1.6 / -7.4 ps
     - +3.1 / -5.3 ps
   * - hold buffers (tree stage, then global route)
     - 703, 79 + 30
     - 563, 12 + 48 + 9
   * - largest move in the first legalization
     - 20.0 um
     - 26.1 um
   * - detailed route, markers left
     - 4,574 s, 1
     - 3,801 s, 4
   * - before the ECO stage's repair (SS setup, FF hold)
     - -42.3 / -7.0 ps
     - -0.7 / -8.4 ps

The detailed route sat at 243 to 245 markers for three rounds before it fell
to 4, all of them M3 spacing and shorts to the rails at the compare inputs'
pins on the west edge (x 19.8 to 22.6 um, y 31.3 to 33.8 um). Its ECO stage
stopped in the setup pass with GRT-0703 (no segment connects to the pin
position). The setup pass had just taken a buffer out of a compare input's
path, two iterations in::

   2* |       1 |       0 |        0 | ... |    3.158 | ... | syndrome_q\[74\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The ECO stage's setup pass now keeps every buffer (``-skip_buffer_removal``),
as the global route stage's second setup pass does, since taking a buffer
out of such a path undoes a hold fix. Route 9's ECO stage then ran to the
end. Its plain-buffer pass added 11 hold buffers at the compare inputs, 12
cells found no site within 10 by 2 um, the unlimited legalization moved them
up to 28.3 um, and after the stage's route setup was -157.6 ps at SS, with
hold at -8.7 ps at FF. Buffers moved that far now come out again: the stage
takes out every hold buffer that the unlimited legalization moved more than
10 um, and its endpoint keeps its miss. On a copy of route 9's routed
database all 11 came out, and after the stage's route (1,040 s, one marker
left) setup was +5.6 ps at SS and hold -5.0 ps at SS and -8.5 ps at FF
(TNS -0.07 ns)::

   hold buffers taken out after moving over 10 um: 11
   eco changes: 1 new cells, 3 resized, 0 removed, 0 moved by legalization, 12 nets to route (5 for router markers)

Route 9 then went through the ECO stage as now written in its own build
folder (``make final-sxb_safety abstract-sxb_safety THREADS=4 -o
build/sxb_safety/route.odb``), with the same result as on the copy, and had a
full ``signoff run --record``. It ended ``SIGNOFF FAIL sxb_safety (not signed
off): 26 passed; failed: routing; open: slack``::

   fail hold/func/FF: -0.007798 ns (at least 0), cmp_flag[0] to flag_q[0]$_SDFF_PN0_/D; 10 of 4111 endpoints miss
   fail hold/func/TT: -0.008694 ns (at least 0), cmp_flag[0] to flag_q[0]$_SDFF_PN0_/D; 10 of 4111 endpoints miss
   fail rules/Metal_Spacing/M3: 1 ...: VSS and net1635 at 19.793 33.480 um

Setup passes (+6.5 ps), and so do the die-area goal (5,773.7 um2 against
5,774), crossings, the static drop, DRC, LVS, clocks, electrical and the
mutants, so the two failures of safety route 7 are gone. The hold misses are
the compare flags and route-error inputs of the window above, and the one
router marker lies at the compare inputs' pins on the west edge, whose
crowding the picture shows (the dense column at the left, between the
westmost SRAMs).

.. image:: img/sxb_safety_route9_final.png
   :width: 100%

Safety place trial: free sites beside the capture registers
-----------------------------------------------------------

Both runs lost their hold buffers' placement to full rows at the west edge.
A trial from route 9's placement padded the 278 input capture registers by 8
sites on each side through the placement stage's legalization and took the
padding off afterwards. At the end of global route it gave setup -5.1 ps at
SS and hold -6.5 ps at FF, with a largest move of 27.5 um in the first
legalization, so the gaps did not keep the buffers near their registers. The
change was not taken into the flow.

What is open
------------

The compare inputs' hold at FF stays open on its pending row with safety
route 9's figure. The ECO stage no longer turns those misses into
setup misses, but it does not mend them either. The window at the 70% and 80% inputs holds one
plain buffer with no margin, and the west edge has no free rows for it. Two
causes remain to be worked on: the capture registers' leaves, which arrive
30 ps after the input delay's reference at FF, and the crowding of the west
channel at the compare inputs' pins, which also slowed both detailed routes.
The route 8 database in the build
folder was not signed off, and its views are not used by any top run.
