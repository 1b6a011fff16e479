Slice ECO 2: the ECO stage on slice route 6, in fresh routing sessions and in two passes
=======================================================================================

Slice route 6 signed off OPEN on setup alone (-14.2 ps at SS, 71
endpoints) with its final database taken straight from the detailed route,
because the ECO stage's own route had stopped on DRT-1231 at two register
pins that repair had not touched. This run puts the ECO stage back between
slice route 6's detailed route and the final stage, on the same routed
database, in ``build/`` with ``make eco-sxb_slice`` and then ``make
gds-sxb_slice views-sxb_slice THREADS=4`` (detailed routes at eight
threads), and signs each result off in full with ``signoff run --record``
(signoff 1.6d).

Fresh routing sessions
----------------------

The stage now writes its database after the incremental global route and
routes it in a new OpenROAD session (``flow/eco_route.tcl``). When the
router stops on a pin without an access point, the pin goes to a list, the
session ends, and the next session destroys the wires of that pin's net
before it routes. In every pass on this database the first session
stopped the same way, 431 to 499 s in::

   [ERROR DRT-1231] Pin u_shadow/g_buffer\[3\].u_buffer.entry\[578\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_shadow/g_buffer\[1\].u_buffer.entry\[471\]$_DFF_P_/D does not have access point
   eco route: attempt 2, 2 pins named earlier, wires of 2 nets destroyed

and the second one routed to no marker. In session 11 a second
``detailed_route`` inside the same session had started from the stopped
attempt's 1,271 markers and ended with them.

Three passes
------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Pass A (margin 5 ps)
     - Pass B (margin 12 ps)
     - Pass B, then eco2
   * - Setup at SS before repair
     - -14.2 ps
     - -14.2 ps
     - -0.4 ps
   * - Repair's own figure
     - +5.2 ps, 154 resized, 27 new
     - +5.3 ps, 282 resized, 29 new
     - +12.0 ps, 99 resized
   * - Nets routed again
     - 510
     - 890
     - 301
   * - Detailed route
     - 893 s, no marker
     - 1,384 s, no marker
     - 1,399 s, no marker
   * - Setup on the stage's extraction, SS
     - -1.2 ps
     - -0.4 ps
     - +10.2 ps
   * - Hold at FF
     - +6.3 ps
     - +6.3 ps
     - +6.3 ps
   * - Sign-off
     - OPEN on slack: -1.17 ps, one endpoint
     - not signed off
     - see below

Pass A missed on one endpoint::

   fail setup/func/SS: -0.00117 ns (at least 0), u_primary/beat_select[100]$_SDFF_PN0_/QN
   to u_primary/slot_lane[39]$_DFFE_PP_/D; 1 of 21850 endpoints miss, by 0.00117 ns in all

The routed nets lose about 6 ps against the placement estimates that repair
uses for them, and with a 12 ps margin repair still stopped at +5.3 ps, since
the slot-lane paths have nothing left to swap. The slice therefore takes a
second pass (``eco2``) on the first pass's routed result. That pass changed
only thresholds and five sizes, so its rerouted nets kept their neighbours'
wires, and it lost 1.8 ps against its own figure where the first passes had
lost 6.

Sign-off
--------

The first full run on the eco2 result failed only on the pending row that
still listed the slice's setup miss. With the row removed, the full run
ended::

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.46671 % (at most 0.5), 3.27 mV at clkbuf_leaf_146_clk_regs (192.078, 29.43)
   SIGNOFF PASS sxb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice route 6 (no ECO stage)
     - Slice ECO 2 (eco2)
   * - Setup at SS
     - -14.2 ps, 71 endpoints
     - +10.2 ps (route table to ``slot_lane[39]``)
   * - Output budget at SS
     - -1.4 ps (``cmp_syndrome[11]``)
     - +13.1 ps (``cmp_syndrome[8]``)
   * - Hold at FF
     - met (figure not kept in the record)
     - +6.3 ps
   * - Drop VDD / VSS
     - 0.46% / 0.43%
     - 0.47% / 0.43%
   * - Cell area
     - 8,310.3 um2
     - 8,313.6 um2
   * - Verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS

.. image:: img/sxb_slice_eco2_final.png
   :width: 90%

The ECO stage with its two passes takes about 74 minutes at eight routing
threads on this database (2,496 s and 1,921 s), of which about 8 minutes a
pass go to the first routing session that stops on DRT-1231.

What failed or was not checked
------------------------------

Pass A signed off OPEN on one endpoint and pass B was not signed off on its
own. Every pass's first routing session stopped on the same two register
pins, and we have not found why their access points go. The project's
utilization check still fails on this database (61.5% on slice route 6's
route; signoff reads 61.8% with taps), against 51 to 60%. The top has not yet
been built on these views.
