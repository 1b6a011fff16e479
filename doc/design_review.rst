============================
Coupeville-SXB design review
============================

Before design work the plan was reviewed against the requirements alone. The
review worked concrete cases through it by reading and arithmetic (area and
pin counts against the floorplan, budgets across boundaries and corners, the
clock and power plans and the design's own hazards) and reported only faults
that it could show with a failing case. The plan was then fixed, and the
revised plan was reviewed in the same way, which added S1 to S5. The case
names are those of the specification (section Review cases), and the runs
are described in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A ring write moves route entry 5 from target 1 to target 2 under full
       load. Each slice applies it on a different cycle, so one beat's lanes
       reach two targets and the slices diverge for good.
     - high
     - Steering configuration enters the fabric once, at node 0, and reaches
       every primary on the same edge and every shadow through its delay
       line. Slice nodes hold nothing that changes a decision.
     - ``reroute``, pipeline model
   * - P2
     - In a self-test cycle that expects a flip of one shadow bit, an upset
       flips a primary grant. The one flag looks expected, the bit is proven
       and the real mismatch is hidden. Expected mismatches also flood the log.
     - high
     - Each slice registers whether the difference is exactly the flipped bit.
       Only that proves the bit, any other difference is a real mismatch, and
       expected mismatches are not logged.
     - ``selftest`` (extra flip, ``fault_*`` within D+5), ``log``
   * - P3
     - A test beat in one slice alone moves that slice's pointer, so the slices
       later grant different initiators and target 1 receives lanes of two
       beats.
     - medium
     - Test beats go to all slices in the same cycle and are granted on a
       lowest-priority path that never moves the pointer.
     - ``selftest`` (two phases with identical arrivals)
   * - P4
     - With synchronous reset the link outputs stay live for two edges after
       ``rst_n`` falls, or for good with the clock stopped. Credits are lost
       or kept stale around the reset.
     - medium-high
     - Link partners share ``rst_n``, the asynchronously asserted reset gates
       the link outputs and stops the captures, and credits and ready start
       only from ``link_enable``.
     - ``reset``, ``clockstop`` (reset asserted and released with ``clk``
       held low and held high), link model, four-state reset simulation of
       the final netlists
   * - P5
     - Unreset datapath flops differ between primary and shadow at power-up,
       so the first idle compare raises ``fault_*``.
     - medium
     - Valid and credit bits of the delay lines are reset, the shadow leaves
       reset through its delay line, and lanes are compared only under a
       valid.
     - Every run ends with no unexpected fault, also in sign-off's gate
       simulation of every run on the synthesized and final netlists from
       three random starts and from all ones.
   * - P6
     - A 4 um north strip with 288 flops and 288 buffers is about 90% full.
     - medium
     - The north strip is 8 um (about 43%) and counted in the die height.
     - Top placement, floorplan check
   * - P7
     - A check of VDDS alone passes while a 1.2% VSS rise gives the sensor
       1.3%.
     - medium
     - The sensor's 1% counts the VDDS drop and the VSS rise together, and a
       VSS bump sits beside the VDDS bump.
     - Sensor supply check on the top's drop analysis of both nets
   * - P8
     - At a shadow delay of 3 the band between the fences is 63% full before
       hold buffers.
     - medium
     - The band is at least 6.2 um and grows with its own cells (about 9 um at
       D = 3), and the slice height follows from the chosen D (now 1).
     - Slice placement, floorplan check
   * - P9
     - The bands need 264 to 270 um with channels, not the planned 256 um.
     - low
     - The outline is derived from the synthesized areas with every channel
       counted.
     - Top placement, floorplan check
   * - S1
     - After a fabric reset the route tables are undefined while traffic can
       start.
     - high
     - The reset clears every entry to an invalid clean codeword, traffic
       waits for ``link_enable``, and a beat to a bad entry is dropped,
       credited and reported (fault bit 2).
     - ``reset``, ``ecc``
   * - S2
     - Initial credits are lost on the single credit wire.
     - medium
     - Each copy counts the credits it owes and sends one per cycle. The 8
       initial credits start only with ``link_enable``.
     - ``credits``, ``reset``, link model
   * - S3
     - The target credit rule had no maximum and ignored the turnaround.
     - medium
     - At least 5+T credits for full rate and at most 16. A credit beyond 16
       is dropped and reported (fault bit 4).
     - ``credits``, link model
   * - S4
     - Synthesis merges the four per-slice copies of valid, header index and
       target credits, so one upset misleads all slices alike.
     - high
     - One kept ``top_slice_feed`` per slice, and a netlist check for four
       separate flops per bit.
     - Netlist copy check
   * - S5
     - Repair and clock buffers of both copies share the band and break the
       6 um spacing.
     - medium
     - After each repair and clock-tree step, buffers that serve one copy join
       its fence, and the spacing is measured by connectivity.
     - Slice placement, floorplan check

The runs that cover P4, P5 and P7 have all been made. The ``reset`` and
``clockstop`` runs pass at every level, and the four-state reset simulation
of the final netlists finds no control output unknown after reset. Every
bench run ends without an unexpected fault, on the RTL and in sign-off's gate
simulation of the synthesized and final netlists from three random starts and
from all ones. That gate simulation ran at the top with every present run,
and at the partitions with the runs before ``clockstop``. The sensor supply
check reads a VDDS drop of 0.650 mV and a VSS rise of 1.455 mV at the
sensor's pins, 0.301% of the supply against the 1% limit, from the static
drop analysis of the top's full sign-off run. The final-data figures are
those of top route 5.

Several cases held when worked through the plan. A beat goes from ingress to
egress in 6 cycles and a mismatch reached ``fault_*`` in D+4 cycles. Since
the compare results took a second register stage (run record *Slice compare
3*) it takes D+5, the plan's bound itself and one cycle inside the
requirement's 7 at D = 1. The
initiator loop of 7 cycles is covered by 8 credits, and the target loop held
once its rule was restated (S3). Primary and shadow stay aligned under long
backpressure and its release for D from 1 to 3. A ring reset in mid-command
leaves a whole command through the four-phase handover, and the scrubber
cannot undo a configuration write. The review's hand estimates of the
boundary budgets, the band fits for the sensor halo and the SRAMs and the pin
density at the slice edges also held. These are estimates, and the runs
listed above check them.

Clock plan
==========

The clock plan of *Physical flow* (sections Partition clock trees and Top
clock tree) was reviewed in the same way, against the requirements and the
specification alone. Each case was worked by hand on the current outline.
Wire delays and slews use the platform's M4, M6 and M7 resistance and
capacitance, which do not change with the corner, and cell delays come from
the kit's SS and FF tables. No run was made for this review, so every case
below is open.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A slice gets a new tree with the same abstract, and its insertion
       moves by 39 ps, as partition clock 1 moved it (389 to 350 ps).
       Nothing in the plan reruns the top's tree stage for a new view alone,
       so the top's registers keep a balance that is now 39 ps late. An
       egress register then feeds a boundary output register clocked 39 ps
       after the slice's mean, against a budget minimum of zero, and every
       slice input loses 39 of the top's 328 ps.
     - medium
     - Each partition's SS view is an input of the top's tree stage, and the
       top's arrival report at global route fails when a view's insertion
       differs by more than 12 ps from the one that the balance used.
     - The top's stage stamps now hash the partitions' Liberty views of
       every corner beside their LEF, so a new view reruns the top from its
       floorplan. The report's 12 ps test is not written.
   * - C2
     - Slice 0's driver sits about 240 um of M7 from the root and slice 3's
       about 54 um, which gives about 60 ps and 4 ps of wire at every
       corner. The two slices share one view, so slice 3 gets about 55 ps of
       delay cells at SS. At FF those cells take about half (``HB1xp67``
       36 to 18 ps, ``BUFx2`` 41 to 21 ps) while the wire does not shrink,
       so slice 0's registers arrive about 27 ps after slice 3's. The top's
       groups spread in the same way, by their share of trunk wire. The
       balance reads only the SS view and the report prints only SS, so
       this offset, more than twice the 12 ps that the balance allows, is
       never measured, although hold and the port-register spread are
       signed off at FF as well.
     - medium
     - The balance reads the FF view too and sizes each chain for the larger
       of its SS and FF offsets. The report prints FF arrivals beside SS,
       and the stage fails when an offset at either corner exceeds the
       tolerance.
     - open
   * - C3
     - The balance takes the midpoint of the view's earliest and latest
       register, while the budgets count from the mean. One outlier moves
       the midpoint and not the mean. For example, a slice with its
       registers at 300 ± 10 ps and a few comparator flops beside the pin
       at 260 ps has a midpoint of 285 ps, so the top is balanced 15 ps
       early. The
       safety partition's SRAM clock pins, which hang on its register tree,
       can set the earliest figure on their own.
     - low
     - The partition's clock report writes the mean register arrival at SS
       and FF, with SRAMs and clock gates left out as the budgets leave
       them, and the top balances to that figure.
     - open
   * - C4
     - ``sns_clk`` gets its last repeater at the node beside the safety
       partition's east edge, because the hub lies beside the sensor and
       not south of it. From there to the sensor is at least 168 um
       (113 um up, 51 um across and the M4 lane through the halo), and
       about 213 um to a pin on the sensor's west edge. That wire alone
       gives a 10 to 90% slew of 0.9 RC, about 53 to 84 ps, at every corner,
       against the specification's clock-pin slew limit of 60 ps at the
       typical corner.
     - low
     - ``sns_clk`` also gets a repeater at the hub, east of the halo, which
       leaves a last span of a few tens of um.
     - open

Several cases held. Setup across every boundary keeps its budget with the
5% derates on the unshared clock paths, whose pessimism is about 42 ps on
the roughly 420 ps that each side has below the root at SS. The ring clock
has no balance, but the offset between neighbouring nodes stays small
(about 22 ps between the ring pins of slices 1 and 0) against the 2.0 ns
that the top keeps between two nodes. The sensor's configuration pins need
80 ps of hold on ``ring_clk``, which hold repair can supply, and their
300 ps setup fits easily in the 5 ns ring period. The feedthrough and the
top's ports fit the 0.9375 ns period with the balanced taps. No failing case
was found for the scan shift at 10 ns, for the clock gates inside the slices,
or for the top's port-register spread at SS, which the 12 ps tolerance and
the leaf trees keep within about 20 ps. These are estimates, and C2 asks for
the FF figures that would settle the last one at the fast corner.

Partition trees, second pass
----------------------------

The partitions' changed trees and hold repair were reviewed from the
requirements, the specification, the interface document, the sections
Partition clock trees, Hold repair, Top clock tree and Partition pins of
*Physical flow*, the scripts ``flow/cts.tcl``, ``flow/global_route.tcl`` and
``flow/clock_report.tcl`` and the figures of partition clock 2, and no run was
made. Cell delays come from the kit's SS and FF tables and wire figures from
the fitted layer RC.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C5
     - In ``flow/global_route.tcl`` both hold passes run before the second
       setup pass, the two legalizations and the incremental routes, and
       nothing after those repairs hold. In partition clock 2 the hold repair
       left the safety partition's ``credit_error[3]`` to
       ``credit_error_q[3]`` at +7.3 ps at FF, and the stage ended at -9.3 ps
       on that path. Every hold fix of the stage is exposed in the same way.
     - medium-high
     - The stage ends with a plain-buffer hold pass after the second setup
       pass, legalized with a small displacement and routed incrementally, and
       the FF report after it is the stage's hold figure. The second setup
       pass keeps the hold buffers (``-skip_buffer_removal``).
     - open. In global route repair 1 the second setup pass removed no buffer
       and the last pass ran. The legalization after the first two passes had
       taken the compare inputs from -3.6 to -8.6 ps at FF, and none of them
       had the setup room for a buffer (C6), so the stage still ended at -8.6
       ps on ``cmp_flag[0]`` to ``flag_q[0]``. The change is merged. In slice
       route 5 the last pass legalized its 28 buffers within the limit and
       the stage ended with hold met at FF (+10.0 ps). In safety route 7 the
       limit left 12 cells unplaced below the compare inputs' pins, the stage
       now legalizes again without it there, and it ended at -2.8 ps at FF.
   * - C6
     - The second hold pass left the safety partition's compare inputs at -4.1
       ps at FF with 2.8 ps of setup slack at SS (safety route 4, as the plan
       quotes it). The smallest cell that either pass may insert, ``BUFx2``,
       takes at least 23 ps at SS (24 ps with the late derate) and gives 11 to
       15 ps at FF, and ``HB1xp67`` takes at least 27 ps at SS. No buffer
       fits, so repair skips these endpoints at global route and again in the
       ECO stage, and the miss reaches sign-off's hold check at FF. The need
       comes from the budget's zero minimum and the derated capture clock,
       although each flag leaves a slice register whose clock-to-Q alone is
       36 to 48 ps at FF (``SDFHx1``).
     - high
     - The specification gives the safety partition's ``cmp_*``,
       ``route_error`` and ``credit_error`` a minimum input delay of that
       clock-to-Q at its smallest load (36 ps) less the largest offset at FF
       between a slice's registers and the safety partition's (C2), with the
       reason written beside it. Flat timing at FF checks it.
     - closed at the partitions, open in flat timing. Safety route 5 keeps
       the miss (-14.0 ps at FF) with the tree
       balanced to 31.4 ps. A minimum input delay needs the slice to promise
       it at its outputs, whose setup already misses by 25.5 ps (slice route
       4), so the window only moves. A second register stage for the compare
       results, inside the fault bound, is the fix that remains. It is in the
       RTL since slice compare 3, and those inputs keep 234.375 ps. In safety
       route 7 setup at SS has 97.2 ps to spare on them, and hold at FF still
       misses by 13.9 ps on 12 of them, since the ECO stage's hold pass
       inserted no buffer there. That pass had picked HB delay cells longer
       than the setup slack, and a plain-buffer pass now follows it (safety
       routes 8 and 9). The window itself stays narrow at the 80% inputs:
       ``route_error_q[0]`` had 18.4 ps between hold at FF and setup at SS in
       safety route 8, one plain buffer with no margin, so the minimum input
       delay of this case is the fix that remains for them. Closed in safety
       route 10: each slice holds its compare and error outputs for 15 ps
       after its reference edge (minimum output delay -15 ps, checked in the
       slice's own sign-off), the safety partition's inputs carry 15 ps of
       minimum input delay in both modes, and the partition signed off with
       hold at +6.9 ps. Flat timing on these views has not been run.
   * - C7
     - The port delays count from the registers' mean arrival, which the SDC
       finds when it is read. The global route stage reads it before any wire
       RC is set and not again after routing, and the tree stage reads it
       before its own estimate. The reference is therefore found on a tree
       without wire delay at global route, and at the tree stage on whatever
       the builder left. In the safety partition's earlier tree the leaves of
       the outer channels came 35 ps after compact ones (264 to 266 against
       225 to 230 ps), about 21 ps of it from wire on one stage (64.4 against
       43.3 ps). A reference found without wire can sit that far from the mean
       that the stage's clock report prints, against 2.8 ps of setup slack at
       the compare inputs.
     - medium
     - Each stage reads the SDC after its estimate (at global route after
       ``estimate_parasitics -global_routing``), and the clock report prints
       the SDC's reference beside the mean that it measures.
     - Global route repair 1: the safety partition's reference moved from
       +5.6 ps (SS late) and +4.1 ps (FF early) off the mean to -3.2 and
       -0.5 ps for ``clk``, and from +7.7 and +2.9 ps to -1.6 and +0.5 ps
       for ``ring_clk``.
   * - C8
     - Partition clock 2 puts the slice's remaining 30 ps between the tree
       stage and global route on its leaf nets, which are timed with the
       platform's signal RC. Every register group moved alike, by 21.3 to 25.8
       ps in its mean, and the clock gates by 18.5 ps. A leaf of 10 registers
       driven by ``BUFx12f`` at SS changes by 1.1 ps at 15 um of wire, 2.9 ps
       at 30 um and 6.4 ps at 50 um between the platform's RC and the fitted
       M2 and M3 RC. Slice leaves are about 4 um across (0.77 registers per
       um²), so at least about 18 ps of the shift lies in the root and branch
       nets that the fitted M4 to M6 estimate was meant to cover, and a leaf
       estimate will not recover it.
     - low
     - The tree stage's and global route's delays of each root and branch net
       of the slice are compared before the leaf estimate is changed.
     - open

Several cases held. A branch buffer that the builder leaves on a log SRAM
(16.72 um wide and 42 um of the partition's 43.2 um height) can only move
sideways, by at most half the SRAM's width plus its halo, which changes its
nets by about 1 ps. At global route the midpoint of the earliest and latest
late arrival at SS lies within 1.2 ps of the mean in both partitions (382.4
against 382.8 ps in the slice, 257.4 against 256.2 ps in the safety
partition), so C3's outlier does not arise in the current trees. The slice's
clock gates see the clock about 130 ps before their registers' mean, which
still leaves about 560 ps at SS for the logic of their enables after the 65 ps
setup of ``ICGx1``. From SS to FF the HB cells of the top's balance shrink by
2.15 to 2.2 and the partitions' ``BUFx12``, ``BUFx12f`` and ``BUFx16f`` stages
by 1.98 to 2.02, about 10 ps on 300 ps of chain before any wire, which adds to
C2 and is covered by its fix.
