Global route repair 1: the port delays' reference on routed wires, and hold after repair
========================================================================================

This run rebuilt the safety partition from synthesis to global route twice
in one build folder at four threads (``make grt-sxb_safety THREADS=4``):
once with the flow of main and once with the change below. Both runs carried
the new line of the clock report, which prints the register that the port
delays count from beside the registers' mean arrival. Two trials of the
change with other settings for the last hold pass also ran, and their
figures are quoted where they explain the settings. The slice was not run.

Cause
-----

The port delays count from the register nearest the registers' mean clock
arrival, which ``at_mean_arrival`` finds when the SDC is read. The global
route stage read the SDC right after loading the tree stage's database,
before any wire was estimated, and never again. The chosen register was
therefore the one nearest the mean of a tree without wire delay. On the
routed estimate it sat well after the mean (end of the stage on main)::

   clk       register mean 256.0 ps late, 116.0 ps early; reference u_injector.proven[118]$_SDFFE_PN0P_/CLK 261.6 and 120.1 ps (+5.6, +4.1)
   ring_clk  register mean 260.6 ps late, 118.4 ps early; reference u_ring_node.request_data[10]$_DFF_P_/CLK 268.4 and 121.3 ps (+7.7, +2.9)

A late reference makes every input arrive later, which flatters the hold
of the compare inputs at FF and costs their setup at SS. The tree stage
also read the SDC before its own estimate, yet its reference sat within 2 ps
of the mean before and after the change.

The stage also gave back hold after repairing it. On main the second hold
pass ended at -2.3 ps. The legalization after it moved cells up to
25.4 um in the full rows near the north edge, the second setup pass removed
7 buffers, and the stage ended at -9.0 ps with 55 endpoints missing hold at
FF. All 55 are compare inputs from the slices (``cmp_syndrome``,
``cmp_flag``, ``cmp_test``, ``cmp_exact``).

Change
------

``flow/global_route.tcl`` reads the SDC first without the tree's reference,
as the tree stage does, and again with it after ``estimate_parasitics
-global_routing``. The second setup pass keeps every buffer
(``-skip_buffer_removal``). A last hold pass with plain buffers follows that
pass's legalization. It leaves 30 ps of setup beside each buffer and is
legalized within 10 um along the rows and 2 um across them, and the stage's
own report after it is the stage's hold figure.

``flow/cts.tcl`` estimates the built tree before it reads the SDC again.
``flow/eco.tcl`` reads the SDC with the tree's reference only after the
routed database's extraction is loaded. The final stage already read it
after the extraction.

Two settings were tried and dropped:

* Reading the SDC once more before the last hold pass chose another
  register, ``u_injector.ram_wd[12]``, 4.3 ps later at SS than the first
  choice ``u_injector.proven[281]``, and the setup at the compare inputs
  fell from +0.3 to -4.1 ps. Each stage now reads the SDC with the
  reference once.
* Without the setup margin the last pass put 8 buffers on the compare
  inputs again. The rows there could not take them within 10 by 2 um::

     [INFO DPL-0034] Detailed placement failed on the following 2 instances:
     [INFO DPL-0035]  syndrome_q\[24\]$_DFF_P_
     [INFO DPL-0035]  syndrome_q\[2\]$_DFF_P_

  Legalized without that limit, port buffer ``input80`` moved 22 um south
  (from y 41.6 to 20.2 um) and the setup of ``cmp_syndrome[73]`` fell to
  -55.1 ps at SS. The last legalization now has no fallback, so a failure
  there stops the stage.

Results
-------

Figures are the stage's own report at its end (WNS in ps, TNS in ps over
both corners). The counts of hold misses come from a separate session on
each database. For main it read the SDC as the stage did. For the change
it found the reference again on the final estimate (``u_injector.ram_wd[12]``),
which gives a hold TNS of -106.3 ps against the stage's -104.2.

.. list-table:: Safety partition at global route
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - main
     - this change
   * - ``clk`` reference off the mean, SS late / FF early
     - +5.6 / +4.1
     - -3.2 / -0.5
   * - ``ring_clk`` reference off the mean, SS late / FF early
     - +7.7 / +2.9
     - -1.6 / +0.5
   * - hold TNS before repair
     - -1,220.4
     - -1,840.7
   * - setup WNS at SS, TNS
     - -1.7, -1.7
     - +0.3, 0.0
   * - setup WNS at FF
     - +76.5
     - +79.4
   * - hold WNS at SS
     - +1.4
     - -0.6
   * - hold WNS at FF, TNS
     - -9.0, -238.0
     - -8.6, -104.2
   * - hold misses at FF (all compare inputs)
     - 55
     - 23
   * - hold buffers of the stage's three passes
     - 13, 130, none
     - 13, 172, 2
   * - buffers removed by the second setup pass
     - 7
     - 0
   * - hold buffers in the database
     - 670
     - 721
   * - ``clk`` insertion, register spread late / early
     - 274.5, 34.2 / 17.4
     - 274.8, 34.6 / 15.1
   * - clock tree stage, reference off the mean for ``clk``
     - -1.2 / +1.9
     - -1.9 / +0.1
   * - stage time
     - 249 s
     - 292 s

The reference now sits within 3.2 ps of the mean that the clock report
measures. The report gives late arrival at SS and early arrival at FF, while
the SDC ranks the registers by the midpoint of their early and late arrival
at each corner, so a few ps between the two are expected. The late
reference made the compare inputs' hold look better before repair (-19.1
against -26.1 ps at worst), and the second hold pass now adds 172 buffers
there instead of 130.

The stage's hold at FF is hardly better. The first legalization takes the
compare inputs from -3.6 ps at the end of the second hold pass to -8.6 ps
(measured in a trial), before the second setup pass, which now removes
nothing. The last pass
then finds 109 endpoints under its 10 ps margin but only two with 30 ps of
setup to spare::

   [INFO RSZ-0046] Found 109 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.0% |  -8.649 | -104.214 | flag_q[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every hold miss left is a compare input whose window no buffer fits (case
C6 of the design review). The change
is kept, because the reference is now found on the stage's own wires and the
stage no longer removes its own hold buffers.

What failed or went unchecked
-----------------------------

* The slice's global route was not run with the change in the same
  session. A later run took the slice's placement of slice route 4 through
  the tree stage of partition clock 2 and this global route stage at four
  threads. The last hold pass found 13 endpoints and legalized its 13
  buffers within 1.2 um, and the stage ended at -84.0 ps of setup at SS
  (TNS -7.88 ns), hold met at SS (+22.5 ps) and FF (+10.0 ps), with 5,202
  hold buffers in the database and a 2,118 s stage. Slice route 4 ended its
  global route at -81.4 ps (TNS -11.08 ns) with 3,896 hold buffers.
* The top's global route was not run. Its hook and its own clock report
  are unchanged, but it reads the SDC in the new order.
* The ECO stage's new order was not run.
* Hold at SS went from +1.4 to -0.6 ps, and its endpoint was not looked up.
  With the reference found again on the final estimate it reads +0.4 ps.
* Detailed routing, extraction and sign-off were not run on these
  databases. Whether the reference found at global route stays near the
  mean on extracted wires is left to the final stage's clock report.
* Why the first legalization moves cells up to 26 um near the north edge
  was not traced beyond the compare inputs' hold buffers filling those rows.
