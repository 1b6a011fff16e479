============================
Coupeville-SXB specification
============================

Design
======

Coupeville-SXB is the request-direction crossbar of the safety fabric of an
ASIL-D ADAS domain controller. Four initiators on the west edge reach four
targets on the east edge over credit-based valid/credit links, and each
target can take one beat per cycle. A beat carries 256 data bits, 32 SEC-DED
bits that we pass through without checking, and a 16-bit header whose top six
bits select a route.

The datapath is cut into four 64-bit lanes. Each lane is switched by its own
slice partition, and the four slices make the same decisions because they see
the same header index, valid and credit inputs. Inside each slice a primary
and a shadow copy of the switch run in delayed lockstep and are compared every
cycle. The safety partition collects faults, proves the comparators with
tagged test beats and logs mismatches. A daisy-chained register ring on its
own 200 MHz clock configures everything, and the top also carries the NPU's
288-bit read-return bus from north to south and a voltage and temperature
sensor.

The port list, registers and encodings are in the interface document. This
document covers the behaviour, the physical plan and the budgets.

Levels, clocks, resets and modes
================================

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 14 32

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - top
     - ``sxb_top``
     - one
     - 8,300 of its own
     - sensor ``vt_monitor`` (``u_sensor``)
   * - slice partition
     - ``sxb_slice``
     - ``u_slice0`` to ``u_slice3``, lane k in ``u_slice<k>``
     - 39,400 each (at ``SHADOW_DELAY`` = 1)
     - none (route tables are flops)
   * - safety partition
     - ``sxb_safety``
     - ``u_safety``
     - 7,000
     - 3 x ``fakeram7_64x28``, 4 x ``fakeram_256x64``

Planned cells were first estimated at 23,000 a slice, 19,000 for the safety
partition and 10,000 for the top. The flow's synthesis counts, with the clock
trees, hold buffers and repair of the routed partitions, showed those
estimates to be off, and the table gives the corrected planned sizes. The
sign-off limits keep a cell ceiling of twice the original estimate at each
level, because synthesis settings alone move a count by half. The first
synthesis is compared with the estimates under Shadow delay parameter.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.9375 ns
     - Fabric clock, 1.0667 GHz (an eighth of LPDDR5X-8533). All partitions.
   * - ``ring_clk``
     - 5 ns
     - Configuration ring, asynchronous to ``clk``. All partitions.
   * - ``sns_clk``
     - 20 ns
     - Sensor readings. Top only, and it drives only the sensor macro.

The fabric reset ``rst_n`` and the ring reset ``ring_rst_n`` are active low.
Each is asserted asynchronously at its pin and released through a
synchronizer in the top (``sxb_reset_sync``), whose flops are the only ones
outside the scan chains. In ``test_mode`` the synchronizer passes the pin
through. The synchronized resets reset the top's own registers and go to the
partitions through one ordinary register each. A slice's register sits in its
own feed (``top_slice_feed``), which resets from it too, so that no reset flop
is shared between slices and each feed is placed beside its slice. Each
partition registers the
fabric reset once more and uses both resets as synchronous resets, because no
ASAP7 scan flop has an asynchronous reset.

The design has two modes. In ``func`` all three clocks run. In ``shift`` all
scan clocks run at 10 ns and ``scan_en`` is high. Both modes are signed off at
SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF. Clock
uncertainty is 28 ps for setup and 8 ps for hold.

Pipeline
========

A beat presented on the initiator pins in cycle 0 is registered on the edges
below and leaves on the target pins in cycle 6, one cycle inside the bound of
7.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Where
     - Register and the work before it
   * - 1
     - top, west column
     - Boundary input register. Lane k of each port is registered once, next
       to slice k. Valid, the header index ``hdr[15:10]`` and the target credits
       are registered in one copy per slice (``top_slice_feed``, kept instances
       ``u_feed0`` to ``u_feed3``).
   * - 2
     - slice
     - Primary input register. The same slice inputs enter the shadow's delay
       line here.
   * - 3
     - slice copy
     - Route lookup (SEC-DED corrected) and write into the initiator's input
       buffer.
   * - 4
     - slice copy
     - Round-robin grant per target with the target credit check, pop into the
       initiator's pop register, initiator credit owed.
   * - 5
     - slice copy
     - Crossbar mux by the registered grant into the egress register, which is
       where the beat leaves its slice. Initiator credit output register.
   * - 6
     - top, east and west columns
     - Boundary output register. Lanes come from all four slices, while
       ``tgt<j>_valid`` and ``ini<i>_credit`` come from slice 0 and
       ``tgt<j>_ready`` from slice 0's feed copy of ``link_enable``.

Each initiator's buffer is a FIFO of 8 entries, so the beats of one
initiator leave in the order they arrived, whichever targets they go to. A
head beat waiting for a busy target holds back the beats behind it.

For example, initiator 1 sends a beat with ``hdr[15:10]`` = 5 in cycle 0, and
route entry 5 holds target 2. The beat is looked up at edge 3, granted at
edge 4 if no other initiator wins target 2, and is on the ``tgt2`` pins in
cycle 6 with its header, data and ECC unchanged. The matching credit is on
``ini1_credit`` in cycle 6 as well.

Credit loops
============

Initiator loop
--------------

An initiator spends a credit on a beat in cycle 0. The beat is popped at
edge 4, a credit is owed from then on, the credit output register sends it at
edge 5 and the top's output register puts it on ``ini<i>_credit`` in cycle 6.
The initiator can use it for a new beat in cycle 7, so the loop is 7 cycles
and 7 credits keep one beat per cycle. Each initiator gets 8 (the buffer
depth), which leaves one cycle for the initiator's own turnaround.

Credits are never lost on the single credit wire. Each copy keeps a count
of credits owed per initiator, adds one per pop and per beat dropped at
lookup, and sends one pulse in each cycle in which the count is
above zero. The credits held by the initiator, the beats on their way to the
buffer, the buffer entries and the credits owed or on their way back always
add up to 8, so the count never exceeds 8.

Target loop
-----------

A grant takes a target credit in cycle 3 (registered at edge 4). The beat is
on the target pins in cycle 6. A target that needs T cycles (T at least 1)
from a beat on its pins to a credit on its pins returns it in cycle 6+T. The
credit is registered at the boundary at edge 7+T and in the slice at
edge 8+T, and a credit in the slice input register can be used by a grant in
the same cycle. The next grant on that credit is therefore computed in
cycle 8+T, and the loop is 5+T cycles.

A target must advertise at least 5+T credits to run at full rate and at most
16. Each copy counts credits per target from 0 to 16 in a 5-bit counter,
which is reset to 0, incremented per credit received and decremented per
grant. A credit that would take the count above 16, after the grant of the
same cycle has been taken off, is dropped and reported as a credit error. A
beat that arrives at a full input buffer (an initiator that overran its
credits) is also dropped and reported as a credit error, and no credit is owed
for it.

Link start and resets
=====================

Link start
----------

The crossbar and its link partners share ``rst_n``, so all senders' credit
counters start at zero. Nothing moves until software sets ``link_enable`` with
a ring write. In the fabric the bit can only be set, and only ``rst_n`` clears
it. When it rises, each copy adds 8 to each initiator's owed count.
Counting from the edge on which node 0 sets ``link_enable``, ``tgt<j>_ready``
is high after the second edge and every ``ini<i>_credit`` pulses in the 8
consecutive cycles after the fifth. A target returns credits only while its
ready is high. A second write of 1 changes nothing.

The order at start-up is therefore:

1. Release ``rst_n`` (initiators and targets are released by the same reset).
2. Write the route entries that will be used.
3. Set ``link_enable``, after all initiators are out of reset.

Port gating
-----------

No port accepts a transfer while the logic behind it is in reset. While the
fabric reset is asserted (the asynchronously asserted synchronizer output),
``ini<i>_credit``, ``tgt<j>_valid`` and ``tgt<j>_ready`` are forced low after the
boundary registers, and ``ini<i>_valid`` and ``tgt<j>_credit`` are not captured
because their boundary registers are held in reset. This holds even with the
clock stopped. The ring ports behave the same way under the ring reset
(``ring_out_valid`` forced low, ``ring_in_valid`` not captured).

When the synchronizer releases the fabric reset, the registers behind these
gates are still held by their registered reset copies for one more edge, so
the gates open on the cycle before any of them can hold a value. The
constraints use this to give the release two cycles to the gates.

Fabric reset alone
------------------

A fabric reset clears the route tables (all entries become invalid), the
input buffers, test slots and delay lines' valid and credit bits, all credit
and owed counts, the arbitration pointers, ``link_enable`` and
``inject_enable``, the fault status, the proven-bit record, the log pointers and
the slices' status counters. SRAM contents (patterns and log records) are
kept. Ring-domain registers keep their values. The partitions see the reset
through the synchronizer (asserted at once), one register in the top and one
register of their own, so their state, the fault outputs included, is cleared
from the third ``clk`` edge after ``rst_n`` falls. The top's registers with a
reset are cleared from the first edge, and the shadows D edges after the
primaries. A register whose write is a fabric command reads back the last
value written while the fabric copy is cleared, which is why node 0 offers the
fabric's ``link_enable`` as a separate status bit.

The ring stays usable during a fabric reset. A command into the fabric waits
with its request high, and later writes to the same node are refused. A
command whose request is still high in the first cycle after the fabric
reset was accepted before the reset ended. It is applied after the reset,
once, even if the fabric had applied it just before the reset and the ring
had not yet seen the acknowledge, with one exception: such a command never
sets ``link_enable``. The link partners share ``rst_n`` but may leave their own
reset later than the crossbar, and credits returned before then would be lost
for good, because ``link_enable`` can only be set again after another fabric
reset. The command still completes on the ring side, so node 0 does not stay
busy. Software sees ``link_enable`` clear in node 0's ``STATUS`` and writes
``LINK`` again once the initiators are out of reset. A route entry or
``inject_enable`` written twice does no harm, so those are applied as before.

The first transfer after a fabric reset is a credit pulse, and it comes only
after ``link_enable`` is set again. Before that the initiators hold no credits
and the targets see ``tgt<j>_ready`` low. A beat that an initiator sends after
its first credit takes the normal 6 cycles. Because the route tables were
cleared, a beat whose entry has not been rewritten is dropped and reported
(see Route table). A ring command in the first cycle after the fabric reset is
handled normally.

Ring reset alone
----------------

A ring reset clears the ring nodes, the ring-domain registers and the sensor
interface. Fabric state (route tables, ``link_enable``, credits, fault status,
log) is untouched and traffic continues through it. A command in the middle
of its four-phase handshake completes or never starts (see Configuration
ring). The sensor macro has no reset pin and keeps its configuration, while
``SENSOR_CFG`` reads 0 until it is written again. Packets on ``ring_in`` at
the first two ``ring_clk`` edges after ``ring_rst_n`` rises are ignored without
an answer. From the third edge on they are handled normally.

The macro samples ``cfg_we`` and ``cfg_data`` on every ``ring_clk`` edge, so both
pins are driven by ``ring_clk`` registers alone, and no reset reaches them
through gates. The register behind ``cfg_data`` is not cleared by a ring
reset alone, so its input does not move when that reset falls. A ring reset
next to a
``SENSOR_CFG`` write therefore leaves the macro with the old or the new
configuration, never a mix of the two. A check of the top's netlist holds
this (*Coupeville-SXB verification*, section Netlist checks).

At power-up the first ``ring_clk`` edge samples the interface's registers
before any reset has acted, and could write a random configuration into the
macro. Once the fabric reset has crossed into the ring domain through a
two-flop synchronizer, the interface therefore writes 0, the reset value of
``SENSOR_CFG``, into the macro on every ``ring_clk`` edge while the ring reset
is also asserted. Both resets must overlap for at least four ``ring_clk``
cycles for the macro to be written, and at power-up they must. A ring reset
alone leaves the macro as it is.

Route table
===========

Each copy of each slice holds its own table of 64 entries of 13 bits in
flops, with four lookup ports (one per initiator), a fifth read port for the
scrubber and one write port for configuration. An entry is an 8-bit route
byte under a SEC-DED(13,8) code, laid out in the interface document. Bit 7 of
the byte marks the entry valid and bits 1:0 name the target.

The entries sit in eight groups of eight (``slice_route_group``), each of
which reads its own entries for all five ports. Synthesis keeps every group as
a module of its own, and the table ORs the eight group words of a port. With
the table flat, synthesis paired entries from all over the table in each
port's tree, so the placer could not lay the table out in a line. More than
1,300 nets then crossed one vertical cut through a copy's fence, whose
horizontal layers hold about 1,150 tracks, and global routing overflowed by
19,852 (slice route 1). With the groups kept, about 500 nets cross the
same cut (slice route 2, global placement).

A lookup corrects a single error on the fly. A beat whose entry is invalid or
uncorrectable is dropped at edge 3 instead of entering the buffer, one credit
is owed for it, and the slice raises ``route_error`` (fault bit 2). The fabric
reset clears all entries to zeros, which is a valid codeword with the
valid bit low, so a beat to an entry that has not been written is handled in
the same way.

Configuration writes carry the raw 13-bit codeword, so software computes the
check bits and a test can plant single and double errors. A write enters the
fabric once, in the top's ring node, and reaches all primaries on the same
edge through register stages of equal depth, and all shadows D cycles
later. The write enters the slice input register with the beats and updates
the entry on the next edge. A beat registered on the same edge as the write
therefore uses the old entry and a beat registered later uses the new one, in
all slices alike, so all lanes of a beat follow the same entry.

The scrubber walks entries 0 to 63, one per cycle (a full pass every
60 ns), in three steps. It registers the codeword under its pointer on one
edge, checks it and registers the corrected word on the next, and writes a
corrected word back on the edge after that, two cycles after the read. A
configuration write to the same entry on any of those three edges cancels the
scrub write, so the scrubber can never restore a value older than a
configuration write. We spread the scrubber over three edges because its read,
correction and write-back missed the clock in one cycle (by 108 ps) and in two
cycles (by 199 ps, where the write reaches all 64 entries) in the slice
placement runs. Uncorrectable entries are left alone and are reported when used.
Corrected entries are counted in the slice's status register.

Arbitration
===========

Each copy has one round-robin arbiter per target. An initiator requests
target j when its buffer head is valid and routed to j. The arbiter grants
the first requesting initiator at or after its pointer, provided the target
has a credit (a credit arriving in the same cycle counts), and then moves the
pointer to the initiator after the one granted. Without a grant the pointer
stays. Pointers reset to initiator 0.

For example, with the pointer of target 1 at initiator 1 and initiators 0 and
2 both requesting it, the search order is 1, 2, 3, 0. Initiator 2 is granted
and the pointer moves to 3. If both still request in the next cycle, the
order is 3, 0, 1, 2 and initiator 0 is granted.

A test beat waits in a one-entry test slot and is granted by a fixed
lowest-priority path, only in a cycle in which no traffic head requests its
target, whether or not that traffic has a credit. The test grant takes no
target credit and never moves the pointer, so traffic always wins and the
slices keep identical arbitration state.

Delayed lockstep
================

Each slice runs two copies of its switch (``slice_core``, ``u_primary`` and
``u_shadow``). The shadow receives all slice inputs, credits, configuration,
test beats and its reset included, through a delay line of ``SHADOW_DELAY``
(D) stages, and the primary's compared outputs pass through an equal delay
line to the comparator. The two copies therefore handle the same beats, stalls and
credits in the same order, D cycles apart. This is the delayed
lockstep of the lockstep reference (*IF-SAFE-03: Lockstep Dual-Core Lockstep,
the ASIL-D Core Safeguard*, section 2.2, full and delayed lockstep). A
disturbance shorter than D cycles hits the two copies at different points of
the same work, so it shows as a difference. The physical separation of the
copies (see Floorplan) is another mitigation that the reference lists for
common-cause faults (section 7.2.2).

Only the valid, credit and control bits of the delay lines are reset. Data
fields are not, so lane bits of target j are compared only in a cycle in which
either copy's egress valid for j is set. The shadow leaves reset D cycles
after the primary, through its own delay line. The comparator is held in
reset while either copy is, because a short reset would otherwise compare a
running primary with a shadow still in reset (the pipeline model found this
case).

The comparator XORs the 337-bit compared word of both copies (egress lanes,
valids and test tags, grants, initiator credits and ``route_error``, laid out
in the interface document) and ORs the result into one registered flag in
one cycle. The other compare results (``cmp_exact``, ``cmp_test`` and
``cmp_syndrome``) are registered in the same cycle and then once more before
they leave the slice, so they reach the safety partition one cycle after the
flag. The partition delays its edge copy of each flag by one register, and the
fault collector, the injector and the mismatch log see every slice's flag in
the same cycle as its other results.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - t
     - The primary beat is in its egress register (it leaves the slice).
   * - t+D
     - The shadow's beat is in its egress register and the delayed primary
       word is at the comparator.
   * - t+D+1
     - ``cmp_flag`` and the first copies of the other results are registered
       in the slice.
   * - t+D+2
     - ``cmp_flag`` is registered at the safety partition's edge, and
       ``cmp_exact``, ``cmp_test`` and ``cmp_syndrome`` in their second
       register in the slice.
   * - t+D+3
     - The flag is registered a second time in the safety partition, and the
       other results at its edge.
   * - t+D+4
     - Fault status is set in the fault collector.
   * - t+D+5
     - The fault output register drives ``fault_*`` through the top's port
       buffers.

A mismatch therefore reaches ``fault_*`` D+5 cycles after the primary beat
leaves its slice, which is the bound of D+5 and, at D = 1, 6 cycles against
the requirement's 7.

The compare results used to leave the slice after one register and be taken
by the safety partition's edge registers in the next cycle, with 281.25 ps of
the period inside the slice and 187.5 ps inside the partition. Sign-off of
slice route 4 missed the output budget of ``cmp_syndrome[11]`` by 25.5 ps at
SS (run record *Slice route 4*). Sign-off of safety route 5 missed hold by
14.0 ps at FF from ``cmp_syndrome[63]`` to ``syndrome_q[63]`` on 88 endpoints,
and with 187.5 ps and the 5% clock derates no placement of those registers
meets setup at SS and hold at FF together (run record *Safety route 5*). The
second register in the slice gives the wire between the partitions a whole
cycle. We kept ``cmp_flag`` at one register, because the requirements resolve
the compare in one cycle to one registered flag, and paid the cycle that the
bound of D+5 left.

The top also checks that the four slices agree on their valid and credit
outputs (``top_slice_agree``, fault bit 3). The header index and valid are
registered in one copy per slice at the first boundary edge, so an upset there
makes one slice disagree instead of misleading all four. Synthesis must not
merge these copies. Each ``u_feed<k>`` is a kept instance, and the final
netlist is checked for four separate flops per bit of valid, header index and
target credit, each driving only its own slice.

Comparator self-test
====================

The comparators are proven by tagged test beats, following the comparator
self-test of the lockstep reference (section 4.4), in which known mismatches
are injected into the comparator to show that it detects them.

The injector takes a pattern from its 64-entry table (initiator, header index
and one 76-bit lane) and broadcasts it to all four slices in the same cycle.
A slice takes it into the input slot of the pattern's initiator only when that
initiator carries no beat in the same cycle, its input buffer holds no entry
(a beat still in the slice input register does not count), no other test beat
is in the slice input register or the test slot, and ``inject_enable`` is set
at the slice's input in that cycle. Otherwise the beat is ignored,
identically in all slices and copies. An accepted test beat is looked up like
traffic (an invalid or uncorrectable route discards it silently, with no
credit and no route error), waits in the test slot, is granted as described
under Arbitration and passes the egress register with its test tag set. It is
discarded there, so it never raises ``tgt<j>_valid``, never uses a target
credit and never delays traffic.

Each ``INJECT`` carries two flip settings, which stay on the comparators
until the next one. Both act only in the compare cycle of a test beat, the cycle
in which the shadow's word shows a test tag, so a setting left on never
touches traffic. The announced flip (``flip_enable``, ``flip_index``) inverts
one chosen bit of the shadow's compared word and marks the cycle as tagged.
The extra flip (``flip_extra_enable``, ``flip_extra_index``) inverts a second
bit without announcing it, with or without the announced flip, and stands for
an upset in a test. Beside the flag the slice registers ``cmp_test`` (an
announced flip was applied) and ``cmp_exact`` (the difference is exactly the
announced bit). Both pass a second register in the slice, with the syndrome,
and meet the flag again in the safety partition after its second flag
register (see Delayed lockstep), so a self-test outcome and its log record
come one cycle after those of a comparator with a single register. The injector marks the bit proven only when every slice shows
``cmp_test``, ``cmp_flag`` and ``cmp_exact``. Expected mismatches are not
logged. Lane bits of target j are compared only while a valid for j is set,
so they can only be proven with a pattern routed to target j. Valid, tag,
grant, credit and ``route_error`` bits can be proven with any pattern.

A flag is expected only when its slice shows ``cmp_test`` and ``cmp_exact``
together, so an upset that sets ``cmp_exact`` alone cannot hide a mismatch.
A real mismatch during a self-test cycle is never hidden by the expected
one. If an upset or the extra flip adds any other difference, ``cmp_exact``
stays low. The collector then reports a lockstep mismatch (fault bit 0)
within the same D+5 cycles and logs it with the tagged-cycle bit set, and the
bit is not proven. A test beat without the announced flip gives an untagged
compare cycle, so any flag in it is a real mismatch.

Because both flips act only in a tagged cycle, the comparator reduces the
difference twice in parallel, once as it is and once with both flips applied,
and the test tag selects between the two results at the registers. The
syndrome fold is linear, so the tagged fold of a lane is its plain fold XORed
with the fold of the flips, under the lane mask of the tagged word. The tag then
never fans out to the 337 bits within the compare cycle. The comparator took
this form after the sign-off of slice route 3 (setup at SS), whose worst path
(-270.0 ps) ran from the shadow's tag bit ``compare_word[311]`` through the
flip gating of every bit and back along the band to ``cmp_exact``. The
function is the same cycle for cycle and was proved equal to the earlier
form (run record *Slice compare 1*), so the reference model and the
testbench are unchanged.

The flip settings are held as one-hot decodes of the 9-bit index, and each
target lane (78 bits) and the tail bits 312 to 336 decode them from their own
copy of those registers (``slice_compare_flips``). With one set of registers
the global route of slice route 4 gave the syndrome registers -99.3 ps at SS,
on a path whose first 360 ps were the buffer tree that carried
``extra_low[5]`` to every bit of the band. The copies add 128 flops and are
proved equal to the single set cycle for cycle (run record *Slice compare
2*), so the reference model is unchanged. The bench gained logged mismatches
with extra flips on bits 111 and 275.

The injector issues one test beat at a time. A window of 64 cycles opens as
the beat leaves the injector and closes early once every slice has shown
``cmp_test``. When the window closes with the announced flip enabled, a slice
that showed ``cmp_test`` without a flag, or ``cmp_test`` from some slices but
not from others, is a self-test failure (fault bit 1). A window in which no
slice shows ``cmp_test`` means the beat was refused at the slice input or
starved by traffic in every slice alike. It counts as neither proven nor
failed in ``INJECT_STATUS`` and raises no fault, so self-test can run under
full load. A beat without the announced flip always keeps its window open for
the full 64 cycles.

A test beat can be granted in any of its first 48 cycles in the test slot.
One not granted by then is discarded on the edge that ends its 48th cycle, in
every slice and copy alike. A beat starved that long by traffic is therefore
never compared after its window has closed, under the flip settings of the
next beat.

Fault collector and mismatch log
================================

The collector gathers five fault sources into sticky status bits (lockstep
mismatch, self-test failure, route error, slice disagreement and credit
error), listed in the interface document with their mask and clear
registers. ``fault_alarm`` is the OR of the unmasked status bits, and both
outputs leave registers in the safety partition that drive the top's port
buffers directly.

Each cycle in which some slice shows a real mismatch writes one 128-bit
record to the mismatch log. The log has two buffers of 256 records, each
buffer in two ``fakeram_256x64`` SRAMs (low and high halves). Records go to the
active buffer until it holds 256, after which records are dropped and a
dropped flag is set. A swap command makes the other buffer active, resets its
count and freezes the old one for read-out.

A read command always addresses the buffer that is inactive at the moment the
command is applied in the fabric. A swap during a read-out therefore switches
the remaining reads to the buffer that has just been frozen, and the buffer
that was being read becomes active and is overwritten from record 0. Software
that wants a whole buffer reads it before the next swap. Records are never
written to the inactive buffer, so reads and writes never meet on one SRAM.

Configuration ring
==================

The ring is daisy-chained from ``ring_in_*`` through the top node (node 0), the
sensor node (6), the safety partition (1) and slices 3 to 0 (nodes 5 to 2) to
``ring_out_*``. Each node is one ``ring_clk`` register stage. A node that matches
a packet performs the access and sets its ack, and other packets pass
unchanged. Packets keep their order, so the host can match answers to
requests in order.

Configuration that steers beats (route entries, ``link_enable``,
``inject_enable``) enters the fabric at node 0 only, and is broadcast to the
slices as described under Route table. The slices' own nodes hold only
counters and settings that change no decision, which keeps the slices in step
during reconfiguration.

Each node that drives fabric state hands a command over by a four-phase
request and acknowledge pair through ``sxb_sync``. The ring side holds the
command stable while its request is high. The fabric side copies the command
into a local register when the synchronized request rises, applies it and
raises its acknowledge. The ring side drops the request after it sees the
acknowledge, and the fabric side drops the acknowledge after it sees the
request fall. A node accepts one fabric command at a time, and a write that
needs the fabric while the previous one is in flight is refused with ack = 0,
so the host retries. Commands of different nodes reach the fabric in no
defined order, so software that needs an order waits for the first node's busy
bit to clear.

The safety and slice nodes read fabric values through snapshot registers
that a second handshake refreshes continuously, so a read returns a value at
most 9 ring cycles old when the node answers. Node 0 synchronizes its two
fabric status bits one by one.

A reset of either domain in the middle of a command leaves the other with a
completed or an unstarted command, never a half-applied one.

* Ring reset in mid-command. The ring-side request is reset synchronously on
  ``ring_clk`` and the command register has no reset, so the request stays
  high for at least one ring cycle (5 ns) after it rises and the command
  behind it stays as issued. That is longer than the three fabric
  cycles (2.8 ns) that the fabric side needs to synchronize the request and
  copy the command, so a command whose request rose is always copied whole. We
  avoid an asynchronous clear here because it could drop the request and the
  command between the two synchronizer samples and let the fabric copy a
  cleared command. If the fabric had already raised its acknowledge, it sees
  the request fall and drops the acknowledge.
* Fabric reset in mid-command. The fabric side's copy and acknowledge are
  cleared. The ring side keeps its request high, and the command is applied
  once after the reset, except that a ``LINK`` command does not set
  ``link_enable``, as described under Fabric reset alone. A fabric register
  marks a request that is already high when the fabric leaves reset, and the
  mark is cleared when the fabric first sees the request low.

Sensor interface
================

The sensor (``vt_monitor``, 24 x 18 um) is the analog team's macro, and we
write its LEF, Liberty and simulation model from its figures. Its
configuration is written from the ring (node 6) and is sampled by the macro on
``ring_clk``, with 300 ps setup and 80 ps hold at its pins. Readings leave on
``sns_clk`` and are valid 600 ps after its rising edge. They cross into the
ring domain by a toggle handshake. The macro toggles ``rd_toggle`` when new
readings are ready and holds them stable until ``rd_ack`` matches. The
interface synchronizes the toggle into ``ring_clk``, captures the readings when
it differs from ``rd_ack`` and then sets ``rd_ack`` to the toggle. A reading
comes every 16 ``sns_clk`` cycles (320 ns, 64 ring cycles), far longer than the
handshake, so no reading is skipped in normal operation. Pins and fields are
in the interface document.

Feedthrough
===========

The NPU's read-return bus ``npu_rd_in[287:0]`` crosses from the north edge to
``npu_rd_out[287:0]`` on the south edge through two flop stages of
``top_feedthrough`` on ``clk``. A word on the north pins in cycle 0 is captured
by the first stage in the north strip at edge 1 and by the second in the south
strip at edge 2, and is on the south pins in cycle 2, so the bus is exactly
2 cycles edge to edge. Bit b keeps its index and its x position at both
edges. The flops have no reset and no other logic, and the bus crosses the
partitions on M7 with repeaters in the middle band.

Scan and clock gating
=====================

All flops are scan flops except the reset synchronizer flops. Chains hold at
most about 1,000 flops, one clock domain per chain, and are stitched by
placement. Their ports are declared in the RTL of each level, tied off until
stitching.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chains
     - Top ports
   * - top
     - 5
     - 1
     - ``scan_in[5:0]``, ``scan_out[5:0]``
   * - safety
     - 3
     - 1
     - ``[9:6]``
   * - slice k
     - 11
     - 1
     - ``[12k+21:12k+10]``

The slice's 11 fabric chains follow from its estimated 10,700 flops (see
Floorplan), about 970 per chain. ``sns_clk`` clocks no flop of ours. Clock gates are ``sxb_clock_gate``
wrappers around ``ICGx1_ASAP7_75t_R`` with the test enable tied to ``scan_en``.
Each input buffer entry is gated separately. SLVT cells are at most 25% of
each level's cells.

Floorplan
=========

Slice size
----------

Flops dominate the slice, so we count them from the RTL. The count below is
for one slice at D = 1. The input register holds the destination index
already decoded to one bit per route entry, so that no index bit fans out to
the whole table in the lookup cycle.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Group
     - Per copy
     - Slice
   * - Input register (4 x (1 + 64 + 76) bits, credits, configuration, test
       beat)
     - 670
     - 1,340
   * - Input buffers (4 initiators x 8 entries x 78 bits, pointers)
     - 2,540
     - 5,080
   * - Route table (64 x 13) and scrubber
     - 860
     - 1,720
   * - Pop registers, test slot, arbiters, credit counters
     - 460
     - 920
   * - Egress register (4 x 79)
     - 320
     - 640
   * - Delay lines (780 bits per stage, D stages)
     -
     - 780
   * - Comparator, flip settings, ring node
     -
     - 200
   * - Total
     -
     - about 10,700

The slice's height was set at RTL freeze from its synthesized cell area at
52% over the partition's width, and the die's outline from the slices, as
derived in *Physical flow* (section Floorplan). Both stay at their frozen
sizes after a later RTL change, and the utilization takes up the change. The figures there replace the plan's
estimate of a 41.6 um slice in a die of about 240 x 268 um.

Inside each slice the primary copy is fenced in the north part and the shadow
copy in the south part. The band between them holds the delay lines, the
comparator, the ring node, the port buffers and the clock and repair buffers
that serve both copies. It is at least 23 rows (6.2 um) tall, so the two
fences are at least 6 um apart, and at least tall enough to hold its own cells
at 45%. Repair and clock-tree steps insert buffers without regard to the
fences, so after each of them the flow moves every buffer that serves only one
copy into that copy's fence and legalizes again. The spacing is measured
between the cells of the two copies as found by connectivity, not between the
fence outlines.

RTL freeze and outlines
-----------------------

The RTL is frozen. From here on an RTL change needs a reason written in the
commit and in this document, and it reruns every level from synthesis. The
outlines below follow from the frozen RTL's synthesis and the specified
utilization (52% in the slices, 54% in the safety partition), as derived in
*Physical flow* (section Floorplan), and they are the ones the locked limits
can take.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Outline
     - Size (um)
     - From
   * - slice partition
     - 270.000 x 51.300
     - 7,011.5 um² of cells with scan flops at 52% over a 268.92 um core,
       186 rows
   * - safety partition
     - 133.650 x 43.200
     - the 42 um log SRAMs standing upright, 1,121.6 um² of cells at 54%
       beside the SRAMs and their halos
   * - die
     - 290.088 x 309.960
     - the bands below stacked on rows, 1.069:1

Die and bands
-------------

From north to south the die is stacked as below, with a 2 um channel between
neighbouring bands, except the 6 um channel between the safety partition and
slice 3. The west and east columns (8 um each) hold the boundary
registers and run the full height, and the slices span the die between them.
The die is the narrowest that keeps it at about 1.1:1, west and east long.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Band
     - Height (um)
     - Contents and reason
   * - north strip
     - 8
     - Feedthrough stage 1 and its port buffers under the ``npu_rd_in`` pins.
       288 scan flops and 288 buffers need about 126 um², which fills a 37 um
       by 8 um strip to about 43%.
   * - slice 0, slice 1
     - from synthesis
     -
   * - middle band
     - 26
     - Sensor at the die's center x, 18 um tall plus a 4 um halo above and
       below (26 um); the 2 um channels beside the band are its margin. Also
       the sensor interface, top ring node, reset synchronizers and
       feedthrough repeaters. The band was first planned at 28 um with 1 um of
       margin at each edge; those 2 um went to the channel above the safety
       partition.
   * - slice 2, slice 3
     - from synthesis
     -
   * - safety partition
     - set by the SRAMs
     - The 42 um log SRAMs standing upright
   * - south strip
     - 6
     - Feedthrough stage 2 over the ``npu_rd_out`` pins, port buffers for
       ``fault_*``, the ring and scan.

The channels are 2 um, well inside the 12 um limit, since vertical nets
between partitions and the feedthrough bus cross the partitions on M7, which
no partition uses. The channel between the safety partition and slice 3 is
the exception. The ring runs from the safety partition's north pins, at
about x = 145 um, to slice 3's south pins at x = 10 to 48 um, and the
compare results run the other way, so about a hundred nets travel some
100 um along that channel. At 2 um and then 4 um it overflowed in global
routing once the routed partitions' views were in (top routes 3 and 4), and
it is 6 um wide (5.94 um between the partitions) with the same die outline.

Safety partition
----------------

The safety partition is placed on the die's center line and is only as wide
as its cells need at 54% beside the SRAMs, so it does not span the die. The
kit's SRAMs have their pins on one side, so each log pair is placed with one
SRAM mirrored (MY) and both facing a shared logic channel. The buffer 0 pair
stands at the west edge and the buffer 1 pair at the east edge. The three
pattern SRAMs form the middle column, two against the north edge and one
against the south edge, facing the middle channel.

Sensor and feedthrough
----------------------

The sensor is placed at the die's center x in the middle band with a 4 um hard
halo in which no cell is placed. Its LEF obstructs M1 to M6, so only M7 and
above can cross it. The feedthrough uses a 37 um wide M7 band west of the
sensor. M7 is vertical with a 0.064 um pitch, and each of the 288 bits takes
one track with a free track beside it (288 x 0.128 um = 36.9 um).

Layers
------

Partitions route in M1 to M6, the top in M1 to M7, and the power grid uses M8
and M9 above them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - west
     - Initiator lanes. Lane k of every initiator lies beside slice k, each pin
       at the height of the slice pin that it feeds (initiator 0 southmost,
       bits ascending from south to north). ``ini<i>_valid`` sits beside the
       middle band, the centre of its fanout to the four slice copies, and
       ``ini<i>_credit`` beside slice 0's credit pins.
   * - east
     - Target lanes, laid out like the west edge. ``tgt<j>_credit`` sits beside
       the middle band, and ``tgt<j>_valid`` and ``tgt<j>_ready`` beside
       slice 0.
   * - north
     - ``npu_rd_in[287:0]``, ascending from west to east across the M7 band.
   * - south
     - ``npu_rd_out[287:0]`` at the same x as the matching input bit, ``clk``
       at the middle, and east of it ``fault_*``, the ring, scan ports, the
       other clocks and the resets.

A slice takes its lanes, valids, header indices and initiator credits on the
west edge and its target lanes, valids and target credits on the east edge,
in the order of the top pins beside them, so the top's nets run straight
across the column. Everything else is on its south edge, with ``clk`` at the
middle, configuration, test beats, flips and the incoming ring west of it, and
compare results, errors, scan outputs and the outgoing ring east of it. The
safety partition takes the compare results, test beats, flips, ring and resets
on its north edge and has its clocks, fault outputs and scan on its south
edge.

Clock tree
==========

``clk`` enters at the middle of the south edge. The top builds its own trunk up
the die's center line, past the sensor halo in the middle band, to each
partition's clock pin at the middle of its south edge and to the top's
register groups in the columns and strips. Each partition states its internal
insertion delay in its timing view, and the top balances its boundary
registers to the partitions' register arrival, because the boundary paths are
the tightest between levels. The SRAM clock pins hang on the safety
partition's register tree, not on a separate macro tree. ``ring_clk`` has its
own tree to all ring nodes, and ``sns_clk`` runs from its south pin to the
sensor alone.

Power plan
==========

There is one core supply (VDD, VSS) and the sensor's own supply VDDS, with
ground shared and joined in metal. Partitions have M1 and M2 rails, M5 straps
and M6 straps that are their supply pins. The top adds M8 straps directly
above the partitions' M6 straps, joined by stacked vias, and M9 straps.
Signals stop at M7. Power enters from the bump array, taken at a 40 um pitch
with VDD and VSS alternating. The VDDS bump sits over the sensor on its own
M8 and M9 straps, with a VSS bump beside it.

The static IR drop limit is 2% per rail. Because the drops of the two levels
add, each partition keeps 0.5% and the top 1.5%. The sensor's limit of 1%
counts the VDDS drop and the VSS rise at its pins together. VDDS alone drops
little under its own bump, while the shared VSS can rise by most of the top's
1.5% in the middle band, so both nets are read from the drop analysis and
added. For the analysis each SRAM is counted at 1.5 mW and the sensor at
0.5 mW. The drops themselves are to be measured.

Partition timing budgets
========================

A partition's port budget is the external delay in its SDC, counted from the
mean clock arrival at the partition's own registers. In the assembled die
that reference is the top's insertion to the partition's clock pin plus the
partition's own tree. A budget is therefore the top's share of the period,
and any offset between the top's registers and the partition's counts
against it. For an input, the top's share runs from the reference to the data
at the partition's pin, launch clock included. For an output, it is the time
that the capturing side needs after the pin, up to the next edge at the
reference. The partition keeps the rest of the period less the setup
uncertainty. The minimum of every budget is zero, except between a slice's
compare and error outputs and the safety partition's inputs (below).

Partition outputs carry an output delay of half the fabric period
(468.75 ps), which leaves the top room for a route of about 200 um with
repeaters (about 250 ps) to a register across the die. The safety partition's
inputs carry half the period as well. A slice's inputs come from top
registers that sit beside its edge (the boundary registers in the columns and
the per-slice feed registers), so they carry 35% of the period (328 ps) and
the slice keeps the rest for its test-beat admission and destination decode,
which start at its pins. A first placement with 60% outside left that
admission 69 ps short.

Three kinds of port have no top register on their path, and there the top's
share also holds what lies beyond the top.

* A partition output that drives a top output port through port buffers
  alone takes the port's own budget plus the top's wire. The fault outputs
  take 515 ps plus 150 ps of top wiring from the south edge of the safety
  partition (665 ps). Slice 0's ring outputs drive ``ring_out_*`` and cross
  the die's height, about 250 um on repeaters (0.7 ns in flat timing on the
  final top), so they need at least 2.25 ns plus 0.75 ns (3.0 ns).
* A slice's compare and error outputs (``cmp_*``, ``route_error``,
  ``credit_error``) go straight to the safety partition's inputs. Each
  partition's budget counts the other partition as outside, so the two
  external delays must add up to the period plus what the top may take
  between the two pins. Halves on both sides (468.75 ps each) leave the top
  nothing for about 200 um from slice 0's south edge to the safety
  partition's north edge. The top keeps half of the period between the pins,
  as elsewhere. The slice keeps 30% for its compare registers and the error
  flags of its primary copy, and the safety partition keeps 20%, enough to
  buffer the pins into its capture registers. The slice's outputs therefore
  carry 656.25 ps and the safety partition's inputs 750 ps, and
  656.25 + 750 - 937.5 = 468.75 ps is left to the top.
  That split holds for ``cmp_flag`` and the error flags. ``cmp_exact``,
  ``cmp_test`` and ``cmp_syndrome`` leave the slice from a second register
  stage that can sit at its pins (see Delayed lockstep), so each side
  keeps a quarter of the period and both external delays are 703.125 ps.
  With a minimum of zero on both sides, the safety partition's hold check
  at these inputs counts none of the slice register's clock-to-output,
  and at the 80% inputs only about 18 ps lay between hold at FF and setup
  at SS (run record *Safety routes 8 and 9*). Every one of these outputs
  leaves a slice register (``SDFHx1``, at least 36 ps from clock to output at
  FF) through its output buffer alone. The slice therefore holds them for
  15 ps after its reference edge, a minimum output delay of -15 ps, and the
  safety partition's inputs carry a minimum input delay of 15 ps. That
  leaves about 20 ps of the clock-to-output for an offset at FF between a
  slice's registers and the safety partition's. Flat timing measures that
  offset and checks both minimums.
  The 187.5 ps that the safety partition kept before left no room for hold
  repair. At sign-off of safety route 5 the syndrome inputs missed hold by
  14.0 ps at FF, and one plain hold buffer would have taken their setup at
  SS to about zero (run record *Safety route 5*). The slice's syndrome
  outputs of slice route 4 missed their 281.25 ps by 25.5 ps at SS.
* The ring passes from the safety partition through slices 3 to 0 with only
  top wiring between nodes. A node's ring registers sit near its pins and
  used well under 1 ns of the period in the partitions' last runs, so each
  node keeps 30% (1.5 ns) and its ring inputs and outputs carry 3.5 ns. That
  leaves the top 2.0 ns between two nodes, where the longest link takes
  about 1.1 ns of wire (slice 1 to slice 0, in flat timing on the final top),
  and it also covers slice 0's 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Partition ports
     - External delay
     - Left inside the partition
   * - slice ``clk`` inputs
     - 328 ps (35%)
     - 609 ps
   * - slice ``cmp_flag``, ``route_error``, ``credit_error``
     - 656.25 ps (70%), minimum -15 ps
     - 281.25 ps
   * - slice ``cmp_exact``, ``cmp_test``, ``cmp_syndrome``
     - 703.125 ps (75%), minimum -15 ps
     - 234.375 ps
   * - safety ``cmp_flag``, ``route_error``, ``credit_error``
     - 750 ps (80%), minimum 15 ps
     - 187.5 ps
   * - safety ``cmp_exact``, ``cmp_test``, ``cmp_syndrome``
     - 703.125 ps (75%), minimum 15 ps
     - 234.375 ps
   * - other ``clk`` inputs and outputs
     - 468.75 ps (50%)
     - 468.75 ps
   * - safety ``fault_alarm``, ``fault_status``
     - 665 ps
     - 272.5 ps
   * - ring inputs and outputs
     - 3.5 ns (70% of 5 ns)
     - 1.5 ns
   * - ``ring_rst_n``, ``slice_id``
     - 3.0 ns
     - 2.0 ns

Flat timing checks every budget in every slice placement. It links the top
with the partitions' netlists and parasitics and takes each partition's mean
register arrival there as the reference, so the top's share of each port is
measured as defined above. The top-level port budgets are listed with the
ports in the interface document.

Shadow delay parameter
======================

``SHADOW_DELAY`` (D) is a parameter of ``sxb_slice`` and ``slice_delay`` only,
with legal values 1 to 3. The top instantiates the slices without overriding
it. The value was set from the first synthesis, as the one that brings the
slice nearest 23,000 cells, and is 1. The lockstep reference (section 4.2)
gives 1 to 3 cycles as the usual delay window.

The first synthesis (Yosys, flattened, area mapping to RVT at SS) gave the
slice 27,138 cells at D = 1, 27,916 at D = 2 and 28,792 at D = 3, so every
value lies above the estimate and D = 1 is nearest. The flow's own synthesis,
which keeps the copies as separate modules and maps for delay, counts more
cells. The estimate of 23,000 is missed because each copy
holds its route table and input buffers in flops (about 5,600 cells for the
table and 4,500 for the buffers per copy); nothing was added or left out to
move the count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - What moves with D
     - D = 1
     - D = 2
     - D = 3
   * - Delay-line flops per slice
     - 780
     - 1,560
     - 2,340
   * - Slice flops, and per fabric chain (11 chains)
     - 10,700, 970
     - 11,500, 1,040
     - 12,200, 1,110
   * - Mismatch to ``fault_*`` (bound)
     - 6 (6)
     - 7 (7)
     - 8 (8)
   * - Time between the copies
     - 0.94 ns
     - 1.88 ns
     - 2.81 ns

A larger D also fills the band between the fences. In the plan's estimate the
band had to grow from 6.2 um at D = 2 to about 9 um at D = 3 (review case P8).

Limitations
===========

* A test beat is ignored when its initiator is busy, and it waits while traffic
  requests its target. Under sustained load the self-test therefore proves
  bits slowly, and a comparator whose flip path never fires in any slice shows
  only as bits that stay unproven. Software must read the proven record after
  a self-test campaign.
* An initiator that sends without a credit is detected only when its beat
  finds the buffer full.
* The target data, ECC and header pins carry the egress register in all
  cycles, test beats included, and are meaningful only while
  ``tgt<j>_valid`` is high.

Review cases
============

The plan was reviewed before design work, and its changes were reviewed
again. The cases are named below so that the other documents can refer to
them. *Coupeville-SXB design review* gives each one's severity and the tests
that cover it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Case
     - Failing case
     - Rule in this document
   * - P1
     - Route rewrite applied on different cycles in different slices
     - Route table, Configuration ring
   * - P2
     - An upset hidden by an expected self-test flag
     - Comparator self-test
   * - P3
     - A test beat moving one slice's round-robin pointer
     - Arbitration, Comparator self-test
   * - P4
     - Live link outputs and lost or stale credits around a fabric reset
     - Link start and resets
   * - P5
     - Unequal power-up state of primary and shadow
     - Delayed lockstep
   * - P6
     - North strip too full for the feedthrough stage
     - Floorplan
   * - P7
     - Sensor supply check that ignores the VSS rise
     - Power plan
   * - P8
     - Slice band too full at D = 3
     - Floorplan, Shadow delay parameter
   * - P9
     - Die height short of the band stack
     - Floorplan
   * - S1
     - Route tables undefined after a fabric reset while traffic starts
     - Route table, Link start and resets
   * - S2
     - Initial initiator credits lost on the single credit wire
     - Credit loops, Link start and resets
   * - S3
     - Target credit rule without a maximum and ignoring the target's turnaround
     - Credit loops
   * - S4
     - Synthesis merging the four per-slice copies of valid, header index and
       target credits
     - Pipeline, Delayed lockstep
   * - S5
     - Buffers of both copies in the band between the fences
     - Floorplan
