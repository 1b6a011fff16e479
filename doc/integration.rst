=================
Integration notes
=================

Coupeville-SXB is handed to chip integration as one hard block, ``sxb_top``,
290.088 x 309.960 um. It holds four slice partitions (``sxb_slice``, placed
as ``u_slice0`` to ``u_slice3`` from north to south), the safety partition
(``sxb_safety``, ``u_safety``) along the south edge with its seven SRAMs, and
the voltage and temperature sensor (``vt_monitor``, ``u_sensor``) in the
middle band. The chip sees only the top's pins, its supply straps and its
timing model. The partitions' views are handed over as well, so that a
hierarchical timing run or a later ECO can take the block apart.

The design is not signed off. The views come from release run 2, which
built every level from an empty build folder: the slice and the safety
partition sign off there, and the top's full run leaves DRC open as a limit
of the sign-off command. The open items at the end of this document are the
known misses of that build. Any figure below names the run it comes from.

Views
=====

``make handoff THREADS=4`` builds the views from a clean checkout into
``build/handoff``. It runs every level to its final stage and abstract first
where they are missing, and nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/handoff/<level>/``
     - Contents
   * - ``<level>.gds``
     - Final layout. The top's file has the partitions' own layouts merged
       in. The SRAMs and the sensor are empty cells placed by name, to be
       replaced by their owners' layouts.
   * - ``<level>.lef``
     - Abstract: outline, signal pins, supply pins, and one obstruction per
       layer over the whole outline.
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the level's pins at one corner, written from the
       routed database with its extracted parasitics and propagated clocks,
       in a session of its own for each corner.
   * - ``<level>.v``
     - Final netlist, without taps and fill.
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics of the final database.
   * - ``<level>.func_SS.sdc``, ``.shift_SS.sdc``, and the same at TT and FF
     - Constraints of each mode as the level was signed off against them at
       that corner, written out with every reference resolved to a pin of
       the final netlist. Times are in ps and loads in fF.

The sensor's LEF, its Liberty at each corner (``vt_monitor_ss.lib``,
``_tt.lib``, ``_ff.lib``) and its simulation model (``vt_monitor.v``) are
copied to ``build/handoff/vt_monitor/``. They are written from the sensor's
specified figures, not from characterisation, so the three corners carry the
same numbers and the top's constraints derate the macro by 10% each way.

A few properties of the views need care:

* The kit's extraction rules describe one corner, so the three SPEF files of
  a level carry the same parasitics.
* The SRAM models are typical only. Figures inside the safety partition, and
  its timing model, are estimates on that account.
* A timing model includes the level's clock insertion in its arcs, since it
  is written with the built tree propagated. Port budgets in the SDC count
  from the register nearest the mean clock arrival at the level's registers,
  named in the file as the reference pin of each ``set_input_delay`` and
  ``set_output_delay``. That register is chosen at each corner, so each
  corner has its own file: at FF the top's register chosen at SS is clocked
  31 ps before the mean, and with it the top would read hold misses of up to
  19.3 ps at its input ports that its sign-off does not have.
* The SDC files carry the constraints' values but not the reasons behind the
  exceptions, which are given in ``constraints/`` and in the specification.

Read back in OpenSTA, the top's netlist with its SPEF, the partitions'
Liberty views and its functional SDC of the corner from release run 2 give
the top's sign-off figures: setup +1.5 ps and hold +22.7 ps at SS, setup
+231.3 ps and hold +10.3 ps at FF. On the views of top route 5 every Liberty file loaded with its
netlist, SPEF and both SDC files, and every LEF file in OpenROAD; that wider
read-back was not repeated on release run 2.

Pins
====

Signal pins of the top are on M7 on the north and south edges and on M4 on
the west and east edges. The supply pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Place (um from the south-west corner)
   * - ``ini<i>_data``, ``_ecc``, ``_hdr``
     - west
     - M4
     - y 58.9 to 297.9, lane k beside slice k, initiator 0 southmost
   * - ``ini<i>_valid``
     - west
     - M4
     - y 177.3 to 180.3, beside the middle band
   * - ``ini<i>_credit``
     - west
     - M4
     - y 261.4 to 299.1, beside slice 0
   * - ``tgt<j>_data``, ``_ecc``, ``_hdr``
     - east
     - M4
     - y 58.9 to 298.8, laid out like the west edge
   * - ``tgt<j>_credit``
     - east
     - M4
     - y 177.3 to 180.3
   * - ``tgt<j>_valid``, ``tgt<j>_ready``
     - east
     - M4
     - y 261.3 to 299.1
   * - ``npu_rd_in[287:0]``
     - north
     - M7
     - x 91.1 to 127.9, ascending from west to east
   * - ``npu_rd_out[287:0]``
     - south
     - M7
     - at the x of the matching input bit
   * - ``clk``, ``sns_clk``, ``ring_clk``
     - south
     - M7
     - x 145.0, 147.9 and 147.3
   * - ``rst_n``, ``ring_rst_n``
     - south
     - M7
     - x 148.5 and 149.1
   * - ``fault_alarm``, ``fault_status[4:0]``
     - south
     - M7
     - x 149.7 to 152.7
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - M7
     - x 153.2 to 182.2 (in) and 182.7 to 212.3 (out)
   * - ``scan_en``, ``test_mode``
     - south
     - M7
     - x 212.8 and 213.4
   * - ``scan_in[57:0]``, ``scan_out[57:0]``
     - south
     - M7
     - x 214.0 to 247.6 (in) and 248.2 to 281.8 (out)

The lane and header encodings, the link protocol and the ring registers are
in the interface document.

Port budgets
============

A budget is the external input or output delay at the top's pin, counted
from the mean clock arrival at the port registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` (the clocks by ``BUFx4_ASAP7_75t_R``), and outputs drive
10 fF, or 20 fF on the ``tgt*`` and ``fault_*`` pins. Setup is checked at SS and
hold at SS and FF, with 5% OCV, 28 ps of setup uncertainty and 8 ps of hold
uncertainty, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Interface
     - Clock
     - Budget (func)
     - Budget (shift)
   * - Initiators (``ini*``), in and out
     - ``clk``
     - 375 ps
     -
   * - Targets (``tgt*``), in and out
     - ``clk``
     - 470 ps
     -
   * - Feedthrough (``npu_rd_in``, ``npu_rd_out``)
     - ``clk``
     - 420 ps
     -
   * - Faults (``fault_*``)
     - ``clk``
     - 515 ps
     -
   * - Ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 2.25 ns
     -
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 468.75 ps, held low
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - hold only
     - 3 ns

The feedthrough takes exactly two ``clk`` cycles from ``npu_rd_in`` to
``npu_rd_out``, and bit b keeps its index and its x position.

Inside the block the partitions carry budgets of their own, which their
SDC files and timing models hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition ports
     - External delay
     - Left inside
   * - slice ``clk`` inputs
     - 328.1 ps (35%)
     - 609.4 ps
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
   * - other slice ``clk`` outputs, safety ``clk`` inputs and outputs
     - 468.75 ps (50%)
     - 468.75 ps
   * - safety ``fault_alarm``, ``fault_status``
     - 665 ps
     - 272.5 ps
   * - ring inputs and outputs
     - 3.5 ns (70%)
     - 1.5 ns
   * - ``ring_rst_n`` (and a slice's ``slice_id``)
     - 3 ns
     - 2 ns

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 0.9375 ns
     - every partition and the top's registers. 10 ns in ``shift``.
   * - ``ring_clk``
     - 5 ns
     - the ring nodes of every level and the sensor's configuration. 10 ns in
       ``shift``.
   * - ``sns_clk``
     - 20 ns
     - the sensor alone. No flop of the block is clocked by it.

The three clocks are asynchronous to each other. Paths between ``clk`` and
``ring_clk`` go through four-phase handshakes and are bounded to one fabric
period, and the sensor's readings cross to ``ring_clk`` through its toggle
and are bounded to one ring period. The chip needs no timing between the
clocks beyond that.

``clk`` enters at the middle of the south edge and runs up the die's centre
line to each partition's clock pin and to the top's register groups. The
table gives the late clock arrival at each partition's pins from the top's
pin, on the top's final database with sign-off's extraction, and the mean
insertion inside the partition beyond its pin, from the partition's own
final database (release run 2).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_slice0/clk``
     - 277.4
     - 222.1
     - 187.7
   * - ``u_slice1/clk``
     - 287.8
     - 223.7
     - 184.9
   * - ``u_slice2/clk``
     - 289.1
     - 224.2
     - 185.2
   * - ``u_slice3/clk``
     - 296.5
     - 220.0
     - 174.2
   * - ``u_safety/clk``
     - 361.9
     - 243.3
     - 178.8
   * - inside a slice, pin to registers
     - 273.1
     - 202.7
     - 162.5
   * - inside the safety partition, pin to registers
     - 218.2
     - 155.0
     - 118.6
   * - top's own registers, mean
     - 580.4
     - 430.8
     - 342.8
   * - ``u_slice<k>/ring_clk``
     - 164.3 to 296.5
     - 127.3 to 241.6
     - 105.4 to 207.1
   * - ``u_safety/ring_clk``
     - 126.5
     - 91.9
     - 73.0
   * - ``u_sensor/ring_clk``
     - 211.4
     - 172.4
     - 147.8
   * - ``u_sensor/sns_clk``
     - 223.9
     - 175.0
     - 144.6

At SS a slice's registers are therefore clocked at about 551 to 570 ps and
the safety partition's at about 580 ps, against 580.4 ps for the top's own
registers. Slice 0's ``ring_clk`` comes latest, at the end of the ring clock's longest
branch, from the south edge to the north edge through a repeater of the
top's clock ECO stage. The top's
timing model carries these arrivals in its arcs.

Resets
======

``rst_n`` (fabric) and ``ring_rst_n`` (ring) are active low. Each is asserted
asynchronously at its pin and released through a two-flop synchronizer in
the top (``u_fabric_reset`` on ``clk``, ``u_ring_reset`` on ``ring_clk``),
whose flops are the only ones outside the scan chains. The pin's paths are
bounded to one period of its clock and carry no hold check. In
``test_mode`` the synchronizer passes the pin straight through.

While ``rst_n`` is low, ``ini<i>_credit``, ``tgt<j>_valid`` and ``tgt<j>_ready``
are held low after the boundary registers and nothing is captured from
``ini<i>_valid`` or ``tgt<j>_credit``, even with the clock stopped. The
partitions are cleared from the third ``clk`` edge after ``rst_n`` falls. The
block and its link partners share ``rst_n``, so every sender's credit count
starts at zero. After the release nothing moves until software writes the
route entries and sets ``link_enable`` over the ring. Then ``tgt<j>_ready``
rises, and three cycles later each ``ini<i>_credit`` pulses in 8 consecutive
cycles. A ring reset alone leaves traffic running. The specification
describes both resets in full (section Link start and resets).

Power
=====

The block has one core supply, VDD and VSS, and the sensor's supply VDDS.
Ground is shared and joined in metal. The top's M9 straps are its supply
pins: 5.6 um wide, VDD and VSS 10 um apart, with a 2.6 um strap of the other
net in each column, and a 1 um VDDS strap on the sensor's centre line
(x = 144.4 to 145.4 um). Below them the top lays M8 straps over each
partition's M6 strap pins, joined by stacked vias where an M7 strap of the
lattice crosses.

Power is taken from a 40 um bump array with 16 um pads, centred on the die's
centre line and on the sensor's centre (x = 144.948, y = 179.640 um), VDD and
VSS alternating. The bump over the sensor is VDDS and its four neighbours are
VSS. ``make bumps`` writes the bump points from the top's grid, as the
sign-off configuration reads them.

The static drop limit is 2% per rail. The drops of the two levels add, so
each partition keeps 0.5% and the top 1.5%.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - Level
     - Share
     - Measured (VDD, VSS)
     - Run
   * - slice partition
     - 0.5%
     - 0.467%, 0.433%
     - release run 2
   * - safety partition
     - 0.5%
     - 0.382%, 0.325%
     - release run 2
   * - top
     - 1.5%
     - 1.35%, 1.31% (VDDS 0.08%)
     - release run 2
   * - sensor (VDDS drop plus VSS rise)
     - 1%
     - 0.517%
     - release run 2

The drops are sign-off's static analysis at TT with the sustained workload's
activity. Power in that workload is 147.9 mW for the whole block, of which
24.3 mW is each slice's and 33.7 mW the safety partition's (which counts
1.5 mW for each SRAM), so 16.9 mW is the top's own (release run 2).

Sensor supply
-------------

The sensor draws 0.5 mW from VDDS, 0.1 mW of it leakage and 8 pJ for each
``sns_clk`` rise. VDDS comes only from the sensor's own bump, down its M9
strap to the M8 straps of VDDS and VSS that cross the sensor's upright M7
supply pins. Its limit counts the VDDS drop and the VSS rise at its pins
together, because VDDS alone drops little under its bump while the shared
VSS can rise by most of the top's share in the middle band. In release run
2 the VDDS drop was 0.581 mV and the VSS rise 3.041 mV, 0.517% of 0.7 V.

Keep-outs
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Rule
   * - the whole block
     - The top's abstract obstructs M1 to M9 over the outline. The block
       routes signals on M1 to M7 and its grid on M8 and M9, so no chip
       wiring may cross it.
   * - partitions
     - Their abstracts obstruct M1 to M6. The top crosses them on M7 only.
   * - sensor
     - No cell within 4 um of the sensor (x 128.948 to 160.948, y 166.640 to
       192.640 um), and no signal wire below M7 over it. Its LEF obstructs M1
       to M6.
   * - SRAMs
     - A 1 um halo around each SRAM inside the safety partition.
   * - feedthrough band
     - The M7 band west of the sensor (x 91.1 to 127.9 um) carries the
       feedthrough's bits, one track each, and no M7 supply strap.

Test
====

Every flop is a scan flop except the two reset synchronizers. Chains are
stitched by placement, one clock per chain, and shift at 10 ns with
``scan_en`` and ``test_mode`` high. In ``func`` both pins must be held low.
Clock gates take ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chain
     - Flops per chain
   * - top
     - 0 to 4
     - 5
     - 744 or 745, and 185
   * - safety partition
     - 6 to 8
     - 9
     - 474 to 481, and 478
   * - slice k
     - 12k+10 to 12k+20
     - 12k+21
     - 982 or 983, and 86

The chain index is the index of its ``scan_in`` and ``scan_out`` pin. Every
one of the 58 chains shifts in simulation on the top's final database with
the partitions in it, and each partition's chains on its own (release run
2). The scan pins carry no setup check in ``func``, where ``scan_en`` held
low keeps every chain out of the data path. That exception rests on ``make
scan-port-check``, which proves on the netlists that each ``scan_in``
reaches only scan inputs and each ``scan_out`` is driven by the last flop of
its chain.

Open items
==========

The build behind these views is not signed off. Each item below stands in
``tb/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Item
     - Figure
     - Run
   * - top DRC
     - 1,440 M4.W.3 markers, all at the SRAM-grid via pads inside the SRAMs
       nested in the safety partition, which sign-off reads as empty at the
       top. With the SRAMs' LEF supply pins drawn in, the rule finds none
       (``make sram-pin-drc``). The SRAM owners' layouts replace the empty
       cells.
     - release run 2
   * - flat timing
     - the flat design meets setup (+1.5 ps at SS) and hold (+4.0 ps at FF);
       the partitions' written budgets miss at the safety partition's ports,
       three slices' input setup, the slices' input hold at FF and the
       slices' output hold; the six traced misses lie on the top's side of
       the ports (run record *Flat budgets 2*)
     - release run 2
   * - utilization
     - slice 61.6%, safety partition 64.4% in the final databases, against
       an accepted 60% and 62%
     - release run 2
   * - four-state reset, RTL run
     - Icarus Verilog 13 cannot read the RTL for the check's RTL run (its
       run on the final netlists passes)
     - release run 2
