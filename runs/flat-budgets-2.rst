Flat budgets 2: the worst budget misses of release run 2, traced
=================================================================

``make flat-timing`` on the full runs of release run 2 meets setup and hold
across the levels but misses partition budget lines (``tb/pending`` row
``flat-timing``). This record traces six of the worst misses through the flat
design with ``make flat-trace``, which runs the same session as the check
(netlists and signoff's SPEF of the three full runs, the top's hand-off SDC of
each mode and corner) and reports the worst setup and hold path through each
named partition pin in place of the budget lines. It ran in the build folder
of release run 2, with the check as committed beside this record and
``CHECK_THREADS=4``::

   make flat-trace CHECK_THREADS=4 TRACE_PINS='u_slice3/rst_n u_slice2/test_lane[66]
     u_slice3/out_lane[158] u_slice2/out_lane[147] u_safety/scan_in[3] u_safety/test_lane[52]'

Each session repeats the check's whole-design figures (func: setup +1.5 ps
at SS, hold +4.0 ps at FF) and ends ``PASS trace 6 pins``. Its bad input,
a name that is no pin, fails::

   FAIL trace                        u_slice3/no_such_pin is no pin of the flat design

The traced pins
---------------

The budget line is the check's, at SS in the functional mode. Slack is the
flat design's worst path through the pin (ps); "none" is a side with no
timed path.

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Pin
     - Budget line (func, SS)
     - Setup, func SS
     - Hold, func SS
     - Setup, func FF
     - Hold, func FF
   * - ``u_slice3/rst_n``
     - input setup, 647.2 of 328.0
     - 36.5
     - 524.4
     - 475.2
     - 269.9
   * - ``u_slice2/test_lane[66]``
     - input setup, 592.5 of 328.0
     - 60.6
     - 522.3
     - 400.7
     - 325.7
   * - ``u_slice3/out_lane[158]``
     - output hold, 45.1 against 0.0
     - 537.9
     - 114.7
     - 694.8
     - 81.5
   * - ``u_slice2/out_lane[147]``
     - output hold, 39.9 against 0.0
     - 537.9
     - 106.0
     - 686.7
     - 89.4
   * - ``u_safety/scan_in[3]``
     - input hold, -49.8 against 0.0 (``ring_clk``)
     - none
     - 61.4
     - none
     - 10.1
   * - ``u_safety/test_lane[52]``
     - output setup, 523.0 of 468.0
     - 196.8
     - 316.0
     - 556.9
     - 164.0

In shift mode the same pins hold by the same figures, and their setup slack
is above 6.7 ns.

What the paths show
-------------------

The check measures the top's share of a port from the partition's mean
register arrival in the flat design, which is what the partition's SDC
counts its port delays from (the SDC takes the register nearest that mean).
In every traced path the share that the check prints is the path's own
figure against that mean, so these misses are the top's against the written
budgets:

* ``u_slice3/rst_n``: launched by the top's feed register, clocked at
  570.2 ps, through three hold buffers in the top's feed (314.7 ps at SS) and
  a wire buffer, it reaches the slice's pin at about 1,201 ps, 647 ps after
  the slice's mean of 554.0 ps. The flat design holds this path by 269.9 ps
  at FF in both modes, where those buffers add 103.1 ps. The buffered net
  also feeds an AND gate of the same feed (``u_feed3/_346_``) into the
  feed's own ``slice_in_valid[3]`` register, which is clocked 127.2 ps after
  the launching register at FF and holds by 75.9 ps with the buffers (traced
  the same way, ``TRACE_PINS='u_boundary.u_feed3\/_346_/A'``, func at FF).
  The hold repair put the buffers ahead of that branch, so the slice's pin
  carries them too.
* ``u_slice2/test_lane[66]``: launched by a feed register clocked at
  605.5 ps, through five wire buffers across the die.
* ``u_slice3/out_lane[158]`` and ``u_slice2/out_lane[147]``: each ends on a
  top register clocked 44.2 and 38.0 ps after the slice's mean (598.2 against
  554.0 ps, 596.2 against 558.2 ps), while the budget lets the slice's
  outputs change at the mean.
* ``u_safety/scan_in[3]``: driven from the die's ``scan_in[9]``, whose input
  delay counts from a top ``ring_clk`` register at 162.0 ps, against the
  safety partition's ``ring_clk`` mean of 320.8 ps. The only path is the hold
  check at a scan flop's SI pin, held by the partition's own hold buffers.
* ``u_safety/test_lane[52]``: launched by a register clocked at 600.5 ps
  behind the injector's clock gate, 43.8 ps after the partition's mean of
  556.7 ps, then through a hold buffer (134.3 ps), a port buffer and two
  wire buffers of the top to slice 2's feed register (434.4 ps from the
  partition's output buffer).

The other budget misses were not traced.
