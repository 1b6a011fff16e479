Slice compare 3: a second register stage for the compare results
=================================================================

The slice's ``cmp_exact``, ``cmp_test`` and ``cmp_syndrome`` now leave the
slice from a second register, one cycle after ``cmp_flag``, and the safety
partition delays its edge copy of each flag by one register so that the
collector, the injector and the mismatch log still see the four results of a
compare together. A mismatch reaches ``fault_*`` in D+5 cycles, 6 at D = 1.
This record holds the function checks and the synthesis. No physical stage
beyond synthesis has been run on the new RTL.

Cause
-----

The compare results crossed from the slice to the safety partition in one
cycle, with 281.25 ps of the period left inside the slice and 187.5 ps inside
the partition. Sign-off of slice route 4 missed the output budget of
``cmp_syndrome[11]`` by 25.5 ps at SS. Sign-off of safety route 5 missed hold
by 14.0 ps at FF from ``cmp_syndrome[63]`` to ``syndrome_q[63]`` on 88
endpoints. In 187.5 ps the 5% clock derates take about 13 ps at FF and 27 ps
at SS, and no placement of the edge registers met setup at SS and hold at FF
together (see *Safety route 5*, Compare inputs). The mismatch bound of D+5
left exactly one cycle to spend.

Change
------

* In ``slice_compare`` the first-stage registers keep their logic under the
  names ``exact_result``, ``test_result`` and ``syndrome_result``, and a
  second register, reset by ``rst_n`` like the first, drives each port.
  ``cmp_flag`` stays one register, resolved in one cycle.
* In ``sxb_safety`` the edge registers capture every input as before, and
  ``flag_aligned`` (reset like ``flag_q``) delays ``flag_q`` by one cycle.
  The collector and the injector take ``flag_aligned``. ``route_error``,
  ``credit_error`` and ``agree_fault`` keep their timing.
* The slice bench checks ``cmp_flag`` D+1 cycles after a test beat leaves the
  egress register and the other three results D+2 cycles after it. The safety
  bench drives each slice's exact, test and syndrome a cycle after its flag and
  expects the flag on ``fault_status`` 4 edges later (errors 3 edges, as
  before). The top bench checks the mismatch latency at exactly
  ``MISMATCH_LATENCY`` (6) where it accepted 5 to D+5.
* The reference model collects a compare result a cycle later, and
  ``mismatch_latency`` gives D+5.

Function checks
---------------

``signoff run signoff/sxb_top.toml -j 2 --only design,bench``::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 57 s
   figures: ... bench_latency_cycles=6 ... bench_fault_latency_cycles=6 bench_extra_flip_latency_cycles=6 ...

``signoff run signoff/sxb_slice.toml -j 1 --only bench,mutants``::

   PASS  bench        16 of 16 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 594 s
         note: survivor 13 (all): rtl/slice_route_table.sv:163: 'scrub_syndrome <= 4'd12' inverted in ...
         note: survivor 101 (control): rtl/slice_ring_node.sv:72: u_ring_node.acknowledge_fabric stuck at 0 in '!acknowledge_fabric', ...

``signoff run signoff/sxb_safety.toml -j 1 --only bench,mutants``::

   PASS  bench        16 of 16 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 394 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: survivor 29 (all): rtl/safety_ring_node.sv:248: u_ring_node.apply_count[0] inverted in 'apply_count <= apply_count + 3'd1;', ...

``signoff run signoff/sxb_top.toml -j 2 --only mutants``::

   PASS  mutants      2 of 2 items passed, 828 s
         note: survivor 1 (all): rtl/sxb_clock_gate.sv:9: ... inverted at pin CLK of u_slice1.u_shadow.g_buffer[3].u_buffer.g_entry[7].u_gate.u_icg
         note: survivor 18 (all): rtl/top_slice_agree.sv:26: 'valid_q[4*k +: 4] != valid_q[3:0]' stuck at 0 in ...

``signoff run signoff/sxb_slice.toml -j 1 --only coverage``::

   PASS  coverage     3 of 3 items passed, 166 s

``signoff run signoff/sxb_safety.toml -j 2 --only coverage``::

   PASS  coverage     3 of 3 items passed, 160 s

The survivors are those of the verification document's list (the shadow
scrubber's correctable test, the slice node's acknowledge, the safety node's
apply counter, and at the top a buffer entry's clock gate and the agreement
check's valid compare). One mutant of the slice's draw falls on the new
registers (number 90, the second-stage ``cmp_test`` inverted), and the top
bench's ``clockstop`` run catches it.

The safety bench's ``faults`` run prints ``FIGURE flag_to_fault_cycles 4``,
and the slice bench's ``testbeats`` run checks 11 compare results for its 11
test beats. The reference model's tests pass (34). The new slice bench fails
on the comparator of slice compare 2, as it should::

   ERROR cycle 185: flag 1 exact 1 test 1 syndrome 020002, expected 1 0 0 000000
   ERROR cycle 186: flag 0 exact 0 test 0 syndrome 000000, expected 0 1 1 020002

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mismatch to ``fault_*`` (top bench, D = 1)
     - 5 cycles
     - 6 cycles
   * - flag to ``fault_status`` at the safety partition's ports
     - 3 edges
     - 4 edges
   * - slice mutants caught, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - safety mutants caught, all modules and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - top mutants caught, all modules and control logic
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - slice coverage, lines and branches
     - 287 of 287, 73 of 73 (slice compare 2)
     - 296 of 296, 75 of 75
   * - safety coverage, lines and branches
     - 351 of 351, 149 of 149 (verification document)
     - 353 of 353, 149 of 149
   * - slice cells (flow synthesis)
     - 39,713 (slice route 4)
     - 39,766
   * - safety partition cells (flow synthesis)
     - not rerun
     - 7,159

The flow's synthesis (``make THREADS=4 synth-sxb_slice synth-sxb_safety``)
gives the slice 10,893 flops. The second stage adds 24 flops to each slice and
the flag register 4 to the safety partition.

Not run
-------

Gate simulation and equivalence were not run on the new RTL, and
neither was any stage after synthesis. The partition budgets of the compare
ports still give 70% of the period outside the slice and 80% outside the
safety partition, which no longer matches two register stages with a wire
between them, so the constraints and the budget table must follow before the
next placement. The design review's worked case of D+4 cycles predates this
change and has not been reviewed again.
