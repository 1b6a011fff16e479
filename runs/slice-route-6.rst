Slice route 6: the new grid, useful skew at the slot registers, and no ECO stage
================================================================================

This run builds the slice from its floorplan on main with the changes of
slice placement 5 (the M5 pitch from the core width, scan chains ordered by
clock leaf, leaves of their own for far ``ring_clk`` registers), the compare
outputs' 15 ps hold (Safety route 10), and two new steps of the slice's tree
stage: a clock gate more than 25 um from its leaf buffer gets a leaf buffer of
its own, and the slot registers (``slot_lane`` and ``slot_target`` of both
copies) take one more ``BUFx12f`` after their leaf as useful skew.
``make final-sxb_slice abstract-sxb_slice THREADS=4`` ran the stages. The
floorplan, grid, global placement and placement stages of slice placement
5's second build were taken over, since the flow then differed from main's
only in a comment, and the placed database came out byte for byte the same
when the placement stage was run again on main.

Why the slot registers
----------------------

On slice placement 5's global route the worst path ran from the primary's
route table through its SEC-DED check and the slot decision to
``slot_lane[20]``, 887 ps of data at SS, and 326 endpoints failed (TNS -9.04
ns). The slot registers arrive near the registers' mean (366 to 376 ps
against 375 ps), every path that they launch had 357 to 473 ps to spare, and
no port path starts or ends at them. One more buffer on their clock moved
the capture by about 28 ps at SS::

   22   17.1   30.6   40.8 1246.5 ^ clkbuf_leaf_149_clk_regs/Y (BUFx12f_ASAP7_75t_R)
    4    2.8   10.7   27.9 1274.4 ^ clkbuf_slot_8/Y (BUFx12f_ASAP7_75t_R)
                                  -53.6   slack (VIOLATED)

The tree stage put 156 slot registers behind 29 such buffers and moved three
clock gates to leaves of their own.

Results
-------

From ``build/sxb_slice/*.log`` (SS for setup, FF for hold).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice placement 5 (second build)
     - Slice route 6
   * - tree stage setup / hold
     - -18.6 / -25.2 ps (inputs left to global route)
     - -7.3 / -26.5 ps (inputs left to global route)
   * - global route setup (TNS)
     - -71.6 ps (-8.47 ns)
     - -53.6 ps (-5.41 ns)
   * - global route hold, hold buffers
     - +10.0 ps, 1,157
     - +10.1 ps, 1,169
   * - clock slew at the clock gates, global route
     - 92.8 ps
     - 41.4 ps
   * - design area at global route
     - 8,344 um² (62%)
     - 8,349 um² (62%)
   * - detailed route
     - not run
     - 5,827 s at eight threads, no marker
   * - setup after routing (final stage's report)
     - not run
     - -14.2 ps

Slice route 5 ended its route at -32.6 ps before its ECO stage.

The ECO stage failed
--------------------

The ECO stage's repair took the routed database from -14.2 ps to +5.2 ps on
its own estimate (154 cells resized, 26 hold buffers), but its detailed route
stopped in its first round::

   [ERROR DRT-1231] Pin u_shadow/g_buffer\[3\].u_buffer.entry\[578\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_shadow/g_buffer\[1\].u_buffer.entry\[471\]$_DFF_P_/D does not have access point

Both pins belong to registers that the ECO did not touch. A retry in the same
session, with the wires of the 257 nets within 2 um of those pins destroyed,
ran to its end but left 1,271 markers all over the partition, unchanged from
its fifth round on, with rounds that took no time. That retry was taken out
of the ECO stage again, and the final stage of this run reads the routed
database straight (``ECO_sxb_slice=0``). A retry in a fresh session, as the
router's documented workaround does it, is not written yet.

Sign-off
--------

A full ``signoff run --record`` on this run's final database ended::

   SIGNOFF OPEN sxb_slice (not signed off): 26 passed; open: slack

Setup misses by 14.2 ps at SS (71 of 21,850 endpoints, 0.445 ns in all), from
``u_primary/beat_select[178]`` to ``u_primary/g_buffer[2].u_buffer.count[2]``,
and the ``cmp_syndrome[11]`` output budget by 1.4 ps. Hold passes, with the
compare outputs' new 15 ps minimum. The static drop passes on the new grid,
so the ``sxb_slice:ir`` row is gone for good, and DRC, LVS, clocks,
electrical and mutants pass.

What is open
------------

Setup at about -14 ps after routing, without the ECO stage. The utilization
check was not run on this database. The top has not been built on this run's
views.
