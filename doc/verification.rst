===========================
Coupeville-SXB verification
===========================

We check the crossbar at its ports, at full size, with one self-checking
testbench (``tb/sxb_tb.sv``) written from the specification and the interface
document. The same bench serves all three levels. At the slice and safety
levels sign-off runs it with ``u_slice0`` or ``u_safety`` as the instance
under test, so mutants and coverage are counted in that partition. Two smaller
benches drive one partition alone, for the cases that the top's ports cannot
reach. A Python reference model gives the bench the figures that are tedious
to derive by hand, and ``make model`` model-checks the link and pipeline rules.

Testbench
=========

The bench drives ``sxb_top`` only through its ports and holds these parts:

* Four initiators that send only while they hold a credit, with a load, a
  list of route entries and a random generator each. They can be held in a
  reset of their own after ``rst_n`` rises, and a credit that reaches one of
  them then is an error.
* Four targets, each with an advertised credit count, a turnaround T and an
  optional random jitter. A target returns credits only while
  ``tgt<j>_ready`` is high, and it can be held so that it returns none.
* A ring host that sends packets on ``ring_clk``, matches the answers in
  order and retries refused writes.
* A driver and checker for the NPU bus, and the simulation model of the
  sensor macro.

Each run releases both resets at unrelated times, sets up routes and
``link_enable`` over the ring, and ends with ``BENCH PASS`` only if no check
failed. The bench uses no DPI, forces nothing inside the design and overrides
no parameter. It holds ``scan_en`` low, and ``test_mode`` low except around two
reset pulses of the ``reset`` run.

Checks in every run
-------------------

These checks run in every cycle of every run. The link checks pause for the
40 cycles after a reset pulse with ``test_mode`` set (see Short fabric resets).

* Every beat on a target port carries four lanes of one beat, with header,
  data and ECC exactly as sent, arrives once, at a target that its route
  entry allowed when it was sent, and after every earlier beat of its
  initiator to that target.
* No beat arrives with ``tgt<j>_valid`` high and a test pattern in its lanes.
  When the target pins show a test beat with the valid low, its four lanes
  must agree.
* A target never receives more beats than the credits it has given, less
  any credit that the crossbar drops above 16. An initiator never holds more
  than 8 credits, and after each drain every initiator holds 8 again and no
  beat is missing unless the run expected it to be dropped.
* ``fault_status`` shows only the bits that the run expects at that moment,
  ``fault_alarm`` follows the status and the mask, and ``fault_status`` is zero
  at the end of the run.
* While ``rst_n`` is low, ``ini<i>_credit``, ``tgt<j>_valid`` and
  ``tgt<j>_ready`` are low, and the fault outputs are clear from the third
  ``clk`` edge on. ``ring_out_valid`` is low while ``ring_rst_n`` is low.
* ``npu_rd_out`` equals the word driven on ``npu_rd_in`` two cycles earlier.
* A watchdog fails a run that passes 60,000 cycles.

Runs
----

The runs are listed in the design description of each level
(``bench.plusargs``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - Targets advertise 16 credits at T = 2. All initiators send whenever
       they hold a credit, each to one target at a time, and the pairing
       rotates every 64 cycles. Over a window of 4,000 cycles after 40 of
       warm-up, the least loaded target must take at least 0.99 beats per
       cycle (``FIGURE target_beats_per_cycle``), and every beat must arrive
       within 7 cycles (``FIGURE latency_cycles``). The window's start and end
       times are printed for the power activity. Injection is off.
   * - ``+test=random +seed=1``, ``+seed=2``
     - 3,000 cycles of random traffic with contention on every target.
       Seed 1 uses 16, 8, 6 and 12 target credits, T from 1 to 5 with jitter
       up to 10, and 60% load. Seed 2 uses 4, 16, 7 and 10 credits (target 0
       below 5+T) and 90% load with uneven destinations. A hash of the cycle,
       target, initiator and sequence number of every arrival must equal the
       reference model's, so the timing is checked to the cycle. Every target
       must receive beats. No test beats are sent.
   * - ``+test=reset``
     - The run starts with the link start across a fabric reset described
       below (``+test=linkreset`` runs it alone). Then comes
       a fabric reset of 200 cycles in mid-traffic, with every ``ini<i>_valid``
       and ``tgt<j>_credit`` held high during it and a route error standing. A
       route write is sent during the reset and must be applied after it.
       Afterwards the ring-side ``LINK`` and ``SENSOR_CFG`` keep their values,
       the fabric's ``link_enable``, ``INJECT_STATUS`` and ``LOG_STATUS`` read
       zero, and there are no credits and no ready until ``link_enable`` is
       set again. The first beats, sent in the cycle after the first credit,
       must arrive within 7 cycles. Then a ring reset is applied three ring
       cycles into a route write under traffic. ``ring_out_valid`` must fall
       at once, a packet sent during the reset must be ignored, ``tgt_ready``
       must stay high, and the entry may route by its old or its new value.
       The first ring read after the reset must return slice 0's ``ID``,
       ``SENSOR_CFG`` and the ring-side ``LINK`` must read zero, the fabric's
       ``link_enable`` must stay set, and the node must take the next route
       write. The sensor has no reset pin, so readings must go on with the
       configuration written before the ring reset. A route error masked in
       ``FAULT_MASK`` stands through the ring reset: ``fault_status`` must keep
       the bit with ``fault_alarm`` low, ``FAULT_STATUS`` must show it again,
       ``FAULT_MASK`` must read zero (its ring-side copy is cleared), and every
       slice's ``STATUS`` must come back with the counts it had before. Every
       slice's ``STATUS`` must also count route errors before the fabric reset
       and read zero after it. A second ring reset under traffic follows, and
       the first packet after it, a route write that moves entry 7 from target
       3 to target 0, must be acknowledged and applied. Last come six short
       fabric resets, described below. These checks follow the
       specification's sections Port gating, Fabric reset alone and Ring reset
       alone, and the node tables of the interface document.
   * - ``+test=reroute``
     - Route entry 16 is rewritten four times, 250 cycles apart, while
       initiator 0 sends to it in every cycle and the others load their own
       targets. Each beat must arrive whole at the old or the new target, the
       beats at the old target must all come before the first one at the new
       target, every rewrite must reach its new target, and no fault may rise
       (slice disagreement included).
   * - ``+test=ecc``
     - Single errors in entries 8 to 11, written under traffic, must still
       route correctly and be scrubbed exactly once each (``STATUS`` [7:0]
       of every slice, no route errors counted). Five beats to a double error
       must be dropped with their credits returned, counted by every slice and
       reported as fault bit 2 with ``fault_alarm``, and ``FAULT_CLEAR`` must
       clear it. Three beats to an invalid entry with bit 2 masked must set the
       status but not the alarm, and ``FAULT_MASK`` must read back. The whole
       table is then filled twice, the second time with every route bit but
       the valid bit inverted and the reserved bits set, and traffic to all 64
       entries must count neither corrections nor errors. Then 16 single
       errors on every codeword bit position are planted under traffic, and
       each must be scrubbed exactly once. Last come the lookup-port cases
       described below.
   * - ``+test=selftest``
     - Seven announced flips (on lane, valid, tag, test grant, credit and
       ``route_error`` bits) must each prove their bit, with ``INJECT_STATUS``, the proven
       record and each slice's flag count in agreement and no record logged.
       A test beat held behind traffic with an extra flip must give fault
       bit 0 exactly D+5 cycles (6 at D = 1) after leaving its slice, prove nothing, fail
       nothing and log one record. An extra flip without the announced flip
       must give fault bit 0 in the same time. With the flip settings left on, traffic beats
       must not be flipped. The test-slot cases described below follow. Two phases of equal traffic, the second with
       automatic test beats every 8 cycles, must give identical arrivals
       (throughput unchanged), and every test beat under contention must prove
       its bit. Then 16 proofs spread over the compared word come from every
       initiator, each test beat must show once on the pins of its target with
       the valid low, a test beat must be refused while its initiator holds
       beats and accepted while only the others do, and automatic injection
       must walk consecutive patterns at a fixed interval (40 cycles at 40,
       the same gap at 4 as at 8).
   * - ``+test=log``
     - Automatic test beats with an announced and an extra flip fill the
       active buffer past 256 records. ``LOG_STATUS`` must show 256 records
       and the dropped flag, a swap must freeze the buffer and clear the flag,
       and records 0, 1 and 255 must carry the tagged and real kind bits, all
       four slices, the expected syndrome and rising cycle counts. One record
       is written to the other buffer, swapped back and read. The read-out
       registers must keep their value through other commands, ``FAULT_MASK``
       and ``INJECT_AUTO`` must read back, and writes to indices one bit away
       from ``LOG_CTRL`` and ``INJECT`` must be acknowledged and ignored. Ten
       logged cases with flips in every target group, a grant and a credit
       must give records whose syndromes together set all 22 bits, and a
       record read twice must not change. Extra flips in idle lanes must go
       unseen, an announced flip in an idle lane must fail the self-test
       (fault bit 1), and an extra flip after the test beat waited 0 to 3
       cycles behind traffic must never prove the bit. That self-test failure
       comes with bit 1 masked, so it must set the status without the alarm,
       and the alarm must rise once the mask is lifted. A record of the frozen
       buffer must read the same in 48 reads while the active buffer fills
       with a record every 17 cycles, because records never go to the
       inactive buffer (specification, Fault collector and mismatch log).
       After a ring reset ``LOG_DATA0`` to ``LOG_DATA3`` must read zero, also
       after commands other than ``LOG_SELECT``.
   * - ``+test=credits``
     - Target 3 advertises 17 credits, and the 17th must be dropped with fault
       bit 4 and one credit error in every slice. Target 0 with 16 credits at
       T = 11 and target 1 with 8 at T = 3 must run at full rate, and target 2
       with 7 at T = 3 at 7/8 (``FIGURE rate_below_min_credits``). An
       initiator that sends one beat beyond its credits into a full buffer
       must lose exactly that beat, raise fault bit 4 and one credit error per
       slice, and get no credit for it.
   * - ``+test=feedthrough``
     - Walking one and walking zero across all 288 bits, then random words.
       A single one must take exactly 2 cycles (``FIGURE feedthrough_cycles``).
   * - ``+test=sensor``
     - Reads the ``ID`` of nodes 0 to 6, writes and reads back ``SENSOR_CFG``,
       and waits for two readings taken with the new configuration. Their
       codes must lie in the ranges of the macro model, and the voltage code
       must advance with the reading count.
   * - ``+test=clockstop``
     - A fabric reset asserted and released while ``clk`` is held, once held
       low and once held high, each time in mid-traffic with a route error
       and a logged mismatch standing, a bit proven and the pointer of
       target 2 at initiator 2. ``ini<i>_credit``, ``tgt<j>_valid`` and
       ``tgt<j>_ready`` must fall with ``rst_n`` and stay low after the clock
       starts until ``link_enable`` is set again, and the fault outputs must be
       clear from the third ``clk`` edge after the clock starts.
       ``FAULT_STATUS``, ``INJECT_STATUS``, ``LOG_STATUS``, the proven record
       and every slice's ``STATUS`` must read zero, the ring-side ``LINK``
       must keep its value, and beats to an entry written only before the
       reset must be dropped and reported. All four
       initiators get their first credits in the same cycle and send to
       target 2, whose first eight beats must come from initiators 0, 1, 2, 3
       in turn, because the pointers reset to initiator 0. A proof with a
       pattern written before the reset must show that pattern's lane on the
       target pins and prove its bit, because the SRAMs keep their contents.
       The checks follow the specification's sections Port gating, Fabric
       reset alone and Arbitration. A copy of the RTL whose port gates take
       slice 0's registered reset instead of the asynchronous one fails both
       passes, with the link outputs live while ``rst_n`` is low.

Link start across a fabric reset
--------------------------------

All 64 route entries are written after power-up with every initiator out of
reset. Software writes ``LINK`` = 1, and ``rst_n`` falls one fabric cycle after
node 0 accepts the packet, before the fabric can acknowledge it. ``rst_n`` is
held for 20 fabric cycles and released on ``clk``, and the initiators leave
their own reset 20 cycles later. No credit may reach an initiator while it is
in reset, and ``tgt<j>_ready`` must stay low until the next ``LINK`` write. The
ring must return the first write acknowledged, and node 0 must go idle with
``STATUS`` [2] clear. Software then writes ``LINK`` = 1 again. ``tgt<j>_ready``
must rise, each initiator's first credit must come 3 cycles later, and each
initiator must then hold exactly 8 credits. Beats on entries 0 to 7,
rewritten after the reset, must arrive and the initiators must end with 8
credits again. This follows the specification's sections Fabric reset alone
and Link start.

Short fabric resets
-------------------

The protocol models found that a reset of one cycle lets the shadow leave
reset a cycle after the primary (see *Coupeville-SXB protocol models*). The
``reset`` run therefore ends with three kinds of pulse on ``rst_n``, each
once in mid-traffic and once while the initial credits are still owed, right
after the first beats after ``link_enable`` have arrived:

* a pulse between two clock edges,
* a pulse across exactly one edge,
* a pulse across exactly one edge with ``test_mode`` set, which bypasses the
  synchronizer, so that each slice is reset for one cycle.

The synchronizer stretches the first two kinds to a reset of two edges or
more.
After each of them the link ports must stay quiet and the fabric's
``link_enable`` must read zero until software sets it again. The routes are
rewritten and the link restarts with the first beats within 7 cycles. A
``LINK`` command that was still in flight at the reset completes without
setting ``link_enable``, and the initiators must still end with exactly 8
credits. A second write of ``link_enable`` must then add none.

With ``test_mode`` set the specification gives the link ports no outcome,
since ``func`` holds ``test_mode`` low. The pulse does let beats and credit
pulses from before the reset out of the top's ports after ``rst_n`` has risen,
because the port gating ends with the pin, while the partitions clear their
state only from the third edge after ``rst_n`` falls. The bench's link
partners ignore the ports until an ordinary reset of 20 cycles follows, and
the run checks only that no fault rises. At the top this case cannot show the comparator hazard itself, because
the safety partition is reset on the same edges as the slices and drops the
flag. The slice bench checks it at the slice's ports instead.

Test-slot cases
---------------

A test beat may wait in a slice's test slot for at most 48 cycles, and an
``INJECT`` written while a beat is in flight issues its beat when that beat's
window closes. The ``selftest`` run checks both with patterns from the idle
initiator 3.

The bench cannot see when a test beat enters its slot, so it measures the
fabric cycles from an ``INJECT`` packet leaving the ring host to its test beat
on the target pins, with a beat that waits for nothing. Three ring cycles take
exactly sixteen fabric cycles, and every packet of these cases is sent on the
same ring phase, so every later beat enters its slot on a known cycle. A
target is then held with exactly one traffic head waiting for its credit, and
the credit is released so that the test grant comes a chosen number of cycles
after the slot entry (a credit on the pins in cycle c is used by a grant in
cycle c+2, and the test beat is granted in the cycle after).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Expected outcome
   * - Beat A without the announced flip, and a second ``INJECT`` sent in every
       ring cycle behind it
     - Exactly one repeat is taken, while A's window is open. Its beat leaves 64
       to 68 cycles after A's (``FIGURE queued_inject_cycles``, 67 in the
       runs below), A proves and fails nothing, and the second beat proves its
       bit.
   * - Test beat granted 42 cycles after entering its slot
     - It leaves on the target pins exactly 6 cycles after the released credit
       and proves its bit.
   * - Test beat granted 54 cycles after entering its slot
     - It never shows on the pins. It proves and fails nothing and raises no
       fault.
   * - Test beat held for good, with an ``INJECT`` queued behind it that flips
       a lane bit of target 2
     - The queued beat leaves 64 to 68 cycles after the held beat would have,
       proves its bit and fails nothing. The held beat never shows, also after
       the target is released, so it is never compared under the flip of the
       next beat.

Errors on the lookup ports
--------------------------

Each copy reads its route table through four lookup ports, one per
initiator, and each port ORs the words of the eight groups. A stuck or
inverted codeword bit on one port's read path, in one copy, turns a clean
entry into one with a single error, which the lookup corrects, so ordinary
traffic never shows it. It shows only on an entry that already holds an error
on another bit. That copy then sees a double error and drops the beat while
the other copy routes it, so the comparator raises fault bit 0 (or, in the
primary, the beat is lost at the target).

The scrubber can repair an entry on the third edge after the write, so a
lookup is sure to meet the error only if its initiator sends in every cycle
while the entry is written. The ``ecc`` run therefore ends with 16 phases.
In phase p, initiator i sends in every cycle to an entry of its own, routed to
a target of its own, while that entry is rewritten from its clean codeword to
one with a single error. The targets advertise 16 credits at T = 1, so no
initiator waits, and the run fails if one waits for a credit while its entry is
written. The bench derives the entries from p and i.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value in phase p for initiator i
   * - Entry
     - 8g + (g + i + 4h) mod 8, in group g = (p + 2i) mod 8, with h = 0 in
       phases 0 to 7 and 1 in phases 8 to 15
   * - Target
     - (p + i) mod 4
   * - Reserved bits [6:2]
     - (3p + i + 1) mod 32
   * - Flipped bit
     - (8i + p) mod 13

For example, in phase 0 initiator 3 uses entry 49 with the route byte 0x93
(target 3, reserved bits 4), whose codeword 0x0393 is written as 0x0B93. Each
initiator meets every group twice and every target four times, every entry
of the table is used once, and every bit position is flipped at least four
times. Among each initiator's 16 entries every codeword bit is 1, and every
bit but the valid bit is 0, in some entry whose error is on another bit. The
bench checks this coverage before it starts. Every beat must arrive at its
target, no fault may rise, and ``STATUS`` of every slice must count 64
corrections and no route error, flag or credit error. Because every entry
holds an error for a few lookups, a stored bit that one copy inverts on every
hold also shows, unless it is the bit with the error.

The valid bit is 0 only in an invalid entry or when the error is on it, and
in both cases a valid bit read as 1 leaves the outcome as it was. A double
error that clears the valid bit, however, is read as a single error, so the
beat would be routed. Last, each initiator in turn sends five beats to its
phase 0 entry written with the valid bit and its flipped bit inverted. All 20
beats must be dropped with their credits returned, every slice must count 20
route errors and no correction, and fault bit 2 alone must rise.

Assertions
----------

The RTL holds two assertions. In ``slice_core`` one requires that a test
beat is loaded into the test slot only while the slot is empty or being
granted. The slice bench checks the same rule at the slice's ports.

In ``top_boundary`` the other backs the one multicycle path of the top's
constraints: the synchronizer's release of the fabric reset reaches the port
gates and the feeds' gated valids and credits over two cycles. On the first
edge after every release outside ``test_mode``, it requires every feed's reset
copy and the egress valid, credit and ready registers to be still at zero.
Every run releases the fabric reset once at its start, and the reset run
again after its mid-traffic reset and each short pulse in functional mode.
A copy of the RTL whose feeds never reset their copy fails the assertion at
the first release in every run.

The bench has no assertions of its own. Of the invariants that the plan meant
to assert, these are checked at the ports instead:

* The target credit limit and the initiator's 8 credits, through the credit
  counts of the bench's targets and initiators.
* The compare-to-fault latency. A test beat waits behind a traffic beat to the
  same target and leaves its slice one cycle after it, so the arrival of the
  traffic beat marks the cycle.
* Round-robin order, the test grant and the pointer rules, through the arrival
  hash against the reference model in the random runs and the identical
  arrivals of the two self-test phases.

The remaining ones (no write into a full buffer, at most one grant per target
and per initiator, ``link_enable`` falling only with ``rst_n``) are checked
only through their effects at the ports.

Not covered yet
---------------

These checks were planned and no bench makes them:

* A ring reset at each phase of a command's handshake (the top bench applies
  one at a single point, the safety bench at each step of a swap) and during
  a sensor reading.
* A fault source and ``FAULT_CLEAR`` on the same bit and edge.
* A triple error in a route entry, and a configuration write that meets the
  scrubber's read or write-back edge on the same entry.
* Test beats in the random runs.
* The exact cycle in which a test beat is discarded (the edge that ends its
  48th cycle in the test slot). The bench stays six cycles clear on either
  side.
* The link ports after a reset pulse with ``test_mode`` set, for which the
  specification gives no outcome (see Short fabric resets).
* A timed simulation of a ring reset inside the sensor's setup and hold
  window. The reset path check on the netlist covers the path instead.

The top bench cannot make the slices disagree, because all four receive the
same inputs, and it cannot offer test beats in consecutive cycles, because the
injector issues one beat per window. The two partition benches below cover
these.

Slice partition bench
---------------------

A bench of one slice alone (``tb/slice_tb.sv``, an extra bench of the slice
level) drives the slice's ports cycle by cycle, with its own initiators and
targets at the slice's lane. It checks every beat's lane, target and order,
every initiator credit, and the compare outputs in every cycle against the
values that the specification gives after a test beat leaves the egress
register, ``cmp_flag`` D+1 cycles after it and ``cmp_exact``, ``cmp_test`` and
``cmp_syndrome`` D+2 cycles after it (zero in every other cycle). Its two runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``+test=testbeats``
     - A test beat for a target whose traffic head waits without a credit is
       taken, and one offered in the next cycle is ignored. The first leaves
       after the traffic beat once a credit comes, and the second never shows.
       Of four test beats offered one cycle apart, the one meeting the first in
       the input register and the one meeting it in the test slot are ignored,
       and the one after its grant leaves 3 cycles after the first. Test beats
       are also refused for an initiator that carries a beat in the same cycle
       or holds one in its buffer, and while ``inject_enable`` is low. Then one
       test beat each, beside traffic on two other targets, carries each kind
       of flip: an announced flip on a lane bit of its own target, on a lane
       bit of an idle target, past bit 336 and on the valid bit of an idle
       target, an extra flip alone on a grant and on an idle lane, and both
       flips together twice.
   * - ``+test=reset``
     - The slice's ``rst_n`` is held low for one cycle in mid-traffic, while
       the initial credits are still leaving, and just after ``link_enable``
       rises. The flag must stay low, nothing from before the
       reset may leave after it, and no credit may come until ``link_enable``
       rises again. Then every initiator must get exactly 8 credits in
       consecutive cycles, and beats sent in the cycle after the first credit
       must leave after the slice latency of 4 cycles.

With the comparator held in reset by the primary's reset alone, the ``reset``
run fails on the flag, which is the trace of the pipeline model. Without the
admission rule for a test beat in the input register, ``testbeats`` fails
with the RTL assertion removed, so the bench does not rely on it.

Safety partition bench
----------------------

The bench of the safety partition alone (``tb/safety_tb.sv``, an extra
bench of the safety level) drives the partition's compare, error and agreement
inputs directly, so it presents the cases in which the four slices disagree,
which the top bench cannot reach. It drives each slice's ``cmp_exact``,
``cmp_test`` and ``cmp_syndrome`` one cycle after that slice's flag, as the
slices do, and expects a flag on ``fault_status`` 4 edges after it and the
route, credit and agreement errors 3 edges after theirs. Its five runs are ``faults`` (each source
per slice, mask, clear, both resets alone and the first input after each),
``selftest`` (the pattern table, proofs with slices answering in one cycle or
spread over the window, disagreeing slices, a window with no tagged cycle, an
``INJECT`` while a beat is in flight, automatic injection), ``log`` (every
record field, overflow, swaps also during read-out, reads of buffer 1 while
buffer 0 fills), ``ring`` (every register and one-bit near miss, command
refusal, ring reset at each step of a swap) and ``exact`` (a flag with
``cmp_exact`` but no tagged cycle must be a real mismatch). The ``exact`` run
found that the collector took such a flag as expected, which the RTL now
treats as a real mismatch. Reserved register bits and a record whose slices
differ on ``cmp_test`` are not checked. An extra bench does not count at a
release, where the top bench alone must catch the mutants.

Reference model
===============

The reference model (``model/sxb_model.py``) is a cycle model at the top
ports. One fabric copy stands for the four slices, and primary and shadow
are identical, so the lockstep difference is exactly what the flips make of
the compared word. Ring commands take effect in the cycle in which they are
applied. Its tests (``model/test_model.py``) run in CI and read the bench's
constants from ``tb/sxb_tb.sv``, so the arrival hashes, credit cases, route
codewords, log syndromes and the mismatch latency in the bench are the model's
own. The codewords of
the lookup-port cases are derived in the bench from the phase and initiator.
A model test repeats those formulas and checks that every entry is used once,
that the model's decoder corrects each single error back to its target, that
every codeword bit but the valid bit is 0 with the error elsewhere in some
entry of each initiator, and that clearing the valid bit on top drops the
beat. The formulas are copied into the test, not read from the bench.

Model checking
==============

``make model`` runs the Murphi models of the links and of the slice pipeline
outside CI. The document *Coupeville-SXB protocol models* describes them,
their sizes and what they leave out.

Coverage and mutants
====================

Sign-off runs the twelve runs of the top bench at each level, and the
partition's own bench at the slice and safety levels, and counts coverage and
mutants in that level's instance. The bars are 90% of lines and of branches,
26 of 30 mutants over all modules and 14 of 20 in control logic. The coverage
figures below come from the full runs of top route 5, slice route 3 and
safety route 3, before the ``clockstop`` run was added, and the mutant figures
from the runs after it (see Surviving mutants). With the present bench the
top's coverage is again 794 of 794 lines and 266 of 266 branches
(``--only coverage``, commit ba0d148). The last column gives what the
top bench catches alone, which is what counts at a release.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
     - Top bench alone
   * - top
     - 794 of 794
     - 266 of 266
     - 27 of 30
     - 20 of 20
     - (the same bench)
   * - slice
     - 279 of 279
     - 67 of 67
     - 29 of 30
     - 19 of 20
     - 100% coverage, 29 of 30 and 19 of 20
   * - safety
     - 351 of 351
     - 149 of 149
     - 29 of 30
     - 20 of 20
     - 100% coverage, 26 of 30 and 20 of 20

Every level meets its bars, also with the top bench alone, which covers every
line and branch at all three levels. At the slice level the slice bench adds
no catch in this draw. It is kept for the cases that only the slice's ports
show (test beats in consecutive cycles, ``cmp_exact`` without a flag and a
reset of one cycle).

Splitting the route table into groups changed the draws. Before the
lookup-port cases, two new mutants of the slice survived, both stuck at 1 in
the shadow (bit 2 of the word that initiator 3's port reads, and bit 9 of the
word that group 3 gives a port), so the slice caught only 26 of 30. A first
version of the cases with eight phases caught both, but the top's draw then
kept a mutant that inverts a held bit of entry 44 in slice 3's shadow, an
entry that no phase used. With 16 phases every entry holds an error once, and
the ``ecc`` run catches all three.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mutants caught, all modules
     - Without the cases
     - Eight phases
     - 16 phases
   * - slice
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - top
     - not run
     - 26 of 30
     - 27 of 30

Surviving mutants
-----------------

Every mutant that survived a level's latest full run, or that only a
partition bench caught, was given a better test in the top bench or shown to
be out of reach of any legal stimulus, except two that change only a timing
which the interface leaves open. Those two remain survivors, with their
reasons below. The figures before come from the latest full run of each level
(the top's of top route 5). The figures after come from ``signoff run
signoff/LEVEL.toml --only bench,mutants`` (signoff 1.6d) on the bench with the
``clockstop`` run and the checks described above.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Before, all modules
     - Before, control logic
     - After, all modules
     - After, control logic
   * - top
     - 27 of 30
     - 20 of 20
     - 27 of 30
     - 20 of 20
   * - slice
     - 28 of 30 (top bench alone the same)
     - 19 of 20 (the same)
     - 29 of 30 (the same)
     - 19 of 20 (the same)
   * - safety
     - 29 of 30 (top bench alone 26)
     - 20 of 20 (top bench alone 18)
     - 29 of 30 (top bench alone 26)
     - 20 of 20 (top bench alone 20)

The draws did not change, since no RTL changed. The runs after were made at
commit 28e7be7 with ``-j 2``, the top's bench and mutants first also at
commit 8e3c70d with the same result. The check that ``reset`` added to the
ring reset afterwards (every slice's ``STATUS`` must count route errors) only
adds a failure, and the bench with it passes the bench check at all three
levels (commit 009d21c).

The second register stage of the compare results (run record *Slice compare
3*) redrew the mutants of the comparator. The slice and the safety partition
keep the figures and survivors above. The top catches 28 of 30 and 20 of 20,
and the comparator's ``|target_announced`` mutant is no longer in its draw, so
its survivors are the clock gate and the agreement check below.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Level
     - Mutant
     - Outcome
   * - slice
     - The request synchronizer of the slice node's snapshot inverted
     - Caught by ``clockstop``. With the request inverted the handshake still
       runs while both domains run, but once a fabric reset has cleared the
       fabric's acknowledge, the ring side waits with its request high, which
       the fabric reads as low, and the snapshot stops for good. After the
       reset with the clock held, ``STATUS`` keeps the counts from before it
       instead of reading zero. After a reset with the clock running it stops
       at zero, which ``reset`` catches when it expects the route errors
       counted before its ring reset.
   * - safety
     - ``LOG_DATA`` loaded at the end of every command, not only ``LOG_SELECT``
     - Caught by ``log`` (ring reset, then other commands, and ``LOG_DATA``
       must still read zero).
   * - safety
     - The write enable of log buffer 1 taken from ``write`` alone
     - Caught by ``log`` (48 reads of the frozen buffer while the active one
       fills, some of them in the cycle of a record write).
   * - top
     - The clock gate of entry 7 of initiator 3's buffer in slice 1's shadow
       on the inverted clock
     - Out of reach. The entry then loads the same lane (held by the input
       register for the whole cycle) at the falling edge instead of the next
       rising edge, so it differs only until that rising edge. The only
       readers there are the arbiter request and the popped-lane register,
       through the read pointer. The read and write pointers are equal only
       with the buffer empty or full. A full buffer opens no gate, and an
       empty one has ``head_valid`` low, so there is no request and no grant,
       and the crossbar uses a popped lane only under a grant.
   * - top
     - ``|target_announced`` stuck at 1 in slice 0's comparator
     - Out of reach at the top's ports. It changes ``cmp_exact`` only in a
       tagged cycle in which no announced bit lands on a compared bit and
       nothing else differs, and in that cycle ``cmp_flag`` is low. The
       safety partition reads ``cmp_exact`` only together with ``cmp_flag``
       (in ``cmp_flag & ~(cmp_exact & cmp_test)`` and in the proof). The
       slice bench catches it at the slice's ports.
   * - top
     - The valid compare of ``top_slice_agree`` stuck at 0
     - Out of reach. The four slices are copies of one module, reset on the
       same edges, and every input but ``slice_id`` and the ring carries the
       same value in every cycle. Neither of those reaches a decision, so
       their valid outputs are equal and the compare is 0 in the design too.
       Only an upset inside one slice makes them differ, which the safety
       bench presents at the safety partition's ports.
   * - safety
     - Bit 0 of ``seen_test`` cleared in every window cycle, bit 1 of
       ``seen_exact`` stuck at 1 in the proof, and bit 0 of ``seen_exact``
       inverted outside a new window (all in ``safety_injector``)
     - Out of reach from the top, for the reason above. The four slices show
       ``cmp_test``, ``cmp_flag`` and ``cmp_exact`` in the same cycle, so
       every window closes in the cycle of its first ``cmp_test`` with all
       four bits equal, and the window's record of earlier cycles is never
       read. The safety bench catches all three with slices that answer in
       different cycles.
   * - slice
     - The shadow scrubber's correctable test inverted
     - Out of reach. The shadow then never writes back a single error, and
       writes an odd-parity word with a syndrome of 13 to 15 back unchanged.
       A lookup corrects a single error on the fly to the same route as the
       repaired word, and the shadow's scrub count is not connected. Errors
       enter the table only with a configuration write, which replaces the
       whole codeword in both copies, so the two copies always route alike.
   * - slice
     - The snapshot capture of the slice node ignoring its own acknowledge
     - Not caught. The fabric copy then follows the counters for as long as
       the request is high, so the ring side takes a newer count than the
       one frozen when the acknowledge rose. That count is newer still, inside
       the interface's bound of 9 ring cycles, so no check from the
       specification tells the two apart. In silicon the ring side would sample a word that is
       changing, which simulation without delays cannot show.
   * - safety
     - Bit 0 of the fabric command's apply counter inverted where it holds
       at 7
     - Not caught. While a test beat is in flight the counter then steps
       between 6 and 7 instead of holding at 7, so an ``INJECT`` is
       acknowledged up to one fabric cycle later. The interface gives no
       figure for that time.

Gate simulation, project scripts and CI
=======================================

Sign-off's gate simulation runs every bench run on the synthesized and on the
final netlist, from three random starts and from all ones, and each must end
with ``BENCH PASS``. No run may therefore see an unexpected fault from any
start of the flops, which is the test of design review case P5. It passed at
all three levels in the full runs of top route 5, slice route 3 and safety
route 3, with the bench before the ``clockstop`` run. With the present bench it
passed at the top, all twelve runs on both netlists from all four starts
(``signoff run signoff/sxb_top.toml --only bench,gatesim -j 4``, commit
009d21c). At the top the partitions are simulated as their RTL, and the
partitions' own gate simulation has not been repeated with the new runs.

The project's own checks beside sign-off (flat timing, the four-state reset
simulation, utilization, SLVT share, sensor supply and keep-out, the
feedthrough, and the scan chains with their shift simulation) are described
in *Physical flow*, sections Scan and Project checks. They ran on the final
data of all three levels with the top's full run, and the run record of top
route 5 gives their results.

``make ci`` runs the reference model's tests, ``signoff run --only
lock,design,bench,coverage,mutants`` at all three levels, the slice flow
through placement, ``signoff run --early`` at every level, the floorplan check,
the scan check of the placed slice, the reset path check and the check cases
under ``tests/cases``.

Netlist checks
--------------

The reset path check (``make reset-path-check``) reads the top's synthesized
netlist and follows ``rst_n`` and ``ring_rst_n`` forward through gates and
through the asynchronous set and clear of flops, stopping at the data pins of
flops and clock gates. It fails when either reaches a pin of the sensor, of a
partition or of a clock, because such a pin can then change between clock
edges, inside the window in which it is sampled. The sensor's ``cfg_we`` and
``cfg_data`` are the pins at stake (specification, section Ring reset alone).
The link outputs and ``ring_out_valid``, which the specification gates with
the reset, are listed as notes. Its bad input puts an AND gate with the ring
reset synchronizer's output in front of ``cfg_we`` (``make reset-path-case``).
The SRAMs sit inside the safety partition, which takes both resets through
registers of the top and its own, so no reset port reaches them through gates
either.
