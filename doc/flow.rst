================
Physical flow
================

The flow takes each level from RTL to a placed database with our own Yosys and
OpenROAD scripts, one script per stage and one checkpoint per stage, driven by
``flow/flow.mk``. The slice and safety partitions are built first. Their
abstracts (LEF and one timing model per corner) then stand in for them at the
top, where they are placed as macros.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Stage
     - Script
     - Result in ``build/<level>/``
   * - synthesis
     - ``flow/synth.tcl``
     - ``synth.v``, ``synth_stat.txt``
   * - floorplan
     - ``flow/floorplan.tcl`` and ``flow/<level>/floorplan.tcl``
     - ``floorplan.odb``: scan flops, outline, macros, pins, taps
   * - power grid
     - ``flow/pdn.tcl`` (top: ``flow/sxb_top/pdn.tcl``)
     - ``pdn.odb``
   * - global placement
     - ``flow/global_place.tcl``
     - ``gpl.odb``
   * - placement
     - ``flow/place.tcl`` and ``flow/scan.tcl``
     - ``place.odb``: scan chains, repair, fences, detailed placement, timing
   * - clock tree
     - ``flow/cts.tcl`` (top: ``flow/sxb_top/cts.tcl`` builds the tree)
     - ``cts.odb``: tree, setup and hold repair, detailed placement
   * - global route
     - ``flow/global_route.tcl``
     - ``grt.odb``: routing guides, antenna and timing repair
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``route.odb``
   * - final
     - ``flow/final.tcl`` (at the top after ``flow/sxb_top/names.tcl``)
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``: fill, supplies
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``, merged with the kit's cells in KLayout, and at the top with
       the partitions' own ``final.gds``
   * - views
     - ``flow/abstract.tcl``
     - ``abstract/<level>.lef`` and ``abstract/<level>_{SS,TT,FF}.lib`` from the
       routed database, one corner per session
   * - picture
     - ``flow/image.tcl``, ``flow/final_image.tcl``
     - ``place.png``, ``final.png``

``make place-sxb_slice`` (and ``synth-``, ``floorplan-``, ``pdn-``, ``gpl-``,
``cts-``, ``grt-``, ``route-``, ``final-``, ``gds-``, ``views-``, ``image-``
for each level) builds a stage and whatever it needs. Detailed routing runs
at ``ROUTE_THREADS`` (8), pinned like ``THREADS``. Each stage keeps a stamp, ``<stage>.sha``, with the sha256 of its
inputs (scripts, constraints, the previous checkpoint, the RTL for synthesis)
and of the settings it depends on. The stamp is rewritten only when that
content changes, so a stage reruns after a real change and never after a
touched date. Every OpenROAD session runs ``set_thread_count`` from the make
variable ``THREADS`` (4 by default), which is part of the stamp, because a
placement repeats exactly only at the same thread count.

The safety partition repeats only up to the global route stage's last
legalization. Built twice from the same stamps (release run 2, and again
from commit 0bbc689), its databases were equal through the clock tree. In
four more runs of the global route stage on release run 2's clock tree
database, two of them writing a database after each step, the second hold
pass (``repair_timing -hold``) wrote databases whose bytes differ between
those two, while every cell's name, master, place, orientation and connections,
in order, are equal, up to the last legalization. That legalization, within
10 x 2 um, then failed on four to seven cells, not the same ones from run to
run (six and seven in the two builds). Read from any of the four runs'
databases in a session of its own, it failed on the same four cells every
time. The stage then legalizes without the limit, so its database and the
detailed route's differ between builds. The build from commit 0bbc689 ended
its full ``signoff run`` with SIGNOFF PASS as well, setup +6.4 ps and hold
+5.4 ps (+6.1 and +5.1 ps in release run 2). In two trial runs (scripts not
kept) that wrote the database before the last legalization and ran that
legalization, a full global route and the detailed route in sessions of
their own, both failed the limit on the same four cells, and their DEFs
after detailed routing were equal. The flow does not split the stage so:
the change restamps the global route stage of every level, and its effect
on timing was not measured.

Synthesis
=========

Yosys reads the RTL with ``read_slang`` and maps it at the slow corner (SS,
0.63 V, 100 C). Flops map to ``DFFHQNx1`` alone, which swaps pin for pin with
the scan flop ``SDFHx1``, and ``DFFHQx4`` is kept out because it has no scan
twin. Adders are left to ABC rather than mapped to the kit's full adders. ABC
maps for delay against the 937.5 ps period with RVT first and LVT and SLVT
beside it, so flops and clock buffers stay RVT and only the critical logic
takes the faster flavours. SLVT buffers and inverters are kept out of ABC,
whose buffering alone took the slice past 25% SLVT. The macros (``fakeram7_64x28``, ``fakeram_256x64``,
``vt_monitor``) and, at the top, the partitions are black boxes.

Two pieces of hierarchy are kept. In the slice, ``u_primary`` and ``u_shadow``
stay separate modules, so the fences find them by name and no register is
shared between the copies (the shadow's delay line and the primary's input
register capture the same inputs on the same edge, and flat synthesis would
merge them). At the top, each ``top_slice_feed`` instance stays whole, so
that its copies of valid, destination and target credits are not merged into
one register for all four slices.

The top's registered reset copies are kept as well: ``top_rst_n``,
``agree_rst_n`` and ``safety_rst_n`` of the fabric reset, and one ring reset
flop for each partition (``slice_ring_rst_n[3:0]`` and ``safety_ring_rst_n``).
Synthesis would otherwise merge the five ring reset registers into one flop
that drives every partition.

Cell counts are counted as sign-off's size figure does: every cell of the
netlist but buffers, ties and macros.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Planned
     - Logic cells
     - All cells
     - Flops
     - SLVT
   * - ``sxb_slice``
     - 39,400
     - 36,292
     - 40,841
     - 10,741
     - 11.3%
   * - ``sxb_safety``
     - 7,000
     - 6,330
     - 6,977
     - 1,907
     - 5.5%
   * - ``sxb_top``
     - 8,300
     - 8,232
     - 8,347
     - 3,890
     - 3.9%

Constraints
===========

Each level has one SDC per mode in ``constraints/``, in ps and fF:
``<level>.func.sdc`` and ``<level>.shift.sdc``. The flow places with the
functional one. Clocks are named as their ports. ``clk`` runs at 937.5 ps,
``ring_clk`` at 5 ns and ``sns_clk`` (top only) at 20 ns, and in shift every
clock runs at 10 ns. Every clock carries 28 ps of setup and 8 ps of hold
uncertainty, and cells and nets take 5% early and late derates. The SRAM
models have a typical view only, so the safety partition derates them by 10%.
``scan_en`` and ``test_mode`` are held low by case analysis in the functional
mode and high in shift.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so they stay right once
the clock tree is built. The register nearest that mean is chosen when the
SDC is read, so the clock tree, global route and ECO stages read it again
once their own parasitics are estimated or extracted, and once only: a second
read after repair can pick another register a few ps away and take back what
repair closed. The clock report prints the chosen register's arrival beside
the registers' mean.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Functional
     - Shift
   * - top ``ini*``
     - 375 ps in and out
     - 3 ns (30% of 10 ns)
   * - top ``tgt*``
     - 470 ps in and out, 20 fF load
     - 3 ns
   * - top ``npu_rd_in``, ``npu_rd_out``
     - 420 ps
     - 3 ns
   * - top ``fault_*``
     - 515 ps, 20 fF load
     - 3 ns
   * - top ring ports
     - 2.25 ns on ``ring_clk``
     - 3 ns
   * - top ``scan_en``, ``test_mode``
     - 468.75 ps (50%)
     - 3 ns
   * - top ``scan_in``, ``scan_out``
     - 468.75 ps (50%) for hold only; setup is a false path
     - 3 ns
   * - slice fabric inputs
     - 328 ps (35%)
     - 5 ns (50%)
   * - slice ``cmp_flag``, ``route_error``, ``credit_error`` outputs
     - 656.25 ps (70%)
     - 5 ns (50%)
   * - slice ``cmp_exact``, ``cmp_test``, ``cmp_syndrome`` outputs
     - 703.125 ps (75%)
     - 5 ns (50%)
   * - safety ``cmp_flag``, ``route_error*``, ``credit_error*`` inputs
     - 750 ps (80%)
     - 5 ns (50%)
   * - safety ``cmp_exact``, ``cmp_test``, ``cmp_syndrome`` inputs
     - 703.125 ps (75%)
     - 5 ns (50%)
   * - other partition fabric ports
     - 468.75 ps (50%)
     - 5 ns (50%)
   * - partition ring ports
     - 3.5 ns (70% of 5 ns), the ring's scan ports 2.5 ns, ``ring_rst_n`` 3 ns
     - 5 ns
   * - safety ``fault_*``
     - 665 ps
     - 5 ns

The partition budgets and their reasons are in the specification's section on
partition timing budgets.

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and clocks by
``BUFx4_ASAP7_75t_R``, and outputs carry 10 fF unless listed.

The exceptions are few and each carries its reason in the SDC. ``rst_n`` and
``ring_rst_n`` at the top are asserted asynchronously and released through
synchronizers, so they have no input delay, a ``set_max_delay
-ignore_clock_latency`` of one period of their own clock and no hold check.
Paths between ``clk`` and ``ring_clk`` only exist through the four-phase
handshakes, whose data is held while the request is high, and are bounded to
one fabric period in both directions with no hold check. Sensor readings cross
from ``sns_clk`` to ``ring_clk`` through the toggle handshake and are bounded
to one ring period. There is no clock group.

One false path lies inside a clock. The interface document (section Test
ports) budgets ``scan_in`` and ``scan_out`` in the shift mode only. In the
functional mode ``scan_en`` is held at 0, so every scan flop captures D and
no ``scan_in`` value is ever captured, and each ``scan_out`` carries only the
last flop of its chain. The top's functional SDC therefore drops their setup
checks and keeps their hold checks. ``make scan-port-check`` is the proof on
the final netlists of all three levels: it follows each ``scan_in`` through
buffers, inverters and partition ports and fails unless every load is the SI
pin of a scan flop whose SE comes from ``scan_en`` through buffers alone, and
it follows each ``scan_out`` back to a scan flop's output. Its bad input
(``top_scan_in_to_d``, in ``make own-check-cases``) swaps D and SI on the
first flop behind ``scan_in[0]`` and fails. Before this exception the top's
worst paths after placement and after the clock tree were all at scan ports
(-195.5 and -306.1 ps, top route 3), timed against half the fabric period
that the functional mode never uses.

The timing models of the partitions are written from a copy of the functional
SDC without ``set_driving_cell``, because ``write_timing_model`` would add the
clock port's driver to every arc.

Floorplan
=========

Outline
-------

The die width follows from the slices, which fill it between the columns and
set most of its height. A slice's core is ``W - 21.1`` um wide (the die less
two 8 um columns, two 2 um channels and the slice's 0.54 um margins), and its
height is its cell area ``A``, scan flops included, at 52% over that width,
rounded up to whole row pairs, plus the margins. The stack of strips (8 and 6
um), middle band (28 um as first planned, now 26 um with 2.16 um moved to
the channel above the safety partition), safety partition and seven 2 um
channels adds a fixed height, so the die is ``56 + H_safety + 4 H_slice`` tall, each band
starting on a row. We take the narrowest width on the site grid at which the
height is at most 1.1 times the width.

For example, with the frozen RTL's ``A`` = 7,011.5 um² a 290.088 um die
gives a slice core of 268.92 um and 7,011.5 / (0.52 x 268.92) = 50.14 um, or
186 rows (50.22 um) and 51.30 um with the margins. With the 43.2 um safety
partition and the channels on the row and macro grids the stack is 309.96 um
tall, 1.069 times the width. A die 5 um narrower would need 190 rows a slice
and be about 1.10:1, and one 10 um narrower 194 rows and about 1.14:1.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value
     - From
   * - die
     - 290.088 x 309.960 um
     - 1.069:1
   * - slice partition
     - 270.000 x 51.300 um
     - 186 rows at 52%
   * - slice fences and band
     - 81 rows (21.87 um) each, band 24 rows (6.48 um)
     - 6 um spacing
   * - safety partition
     - 133.650 x 43.200 um
     - SRAM height, cells at 54%
   * - columns and channels
     - 8 um columns, channels 2.16 to 2.7 um, 5.94 um above the safety partition
     - plan, on the row and site grid
   * - north strip, middle band, south strip
     - 8, 26 and 6 um
     - plan (middle band 28 um as first planned, 2 um of it now in the channel above the safety partition)

These figures are those of the frozen RTL, and the locked limits hold them as
the die area of each level. The slice keeps its 186 rows after a later RTL
change, and its utilization moves instead. The comparator's changes after
the freeze would otherwise have grown it to 188 rows (slice compare 1) and
190 rows (slice compare 2), and the die with it, past those limits. The
safety partition likewise keeps its 133.650 um width, and its three channels
take what the width leaves (10.800 um each). The compare results' second
stage had grown it to 133.812 um in safety route 7, whose die area then
failed its locked limit.

Slice
-----

The primary copy is fenced in the north part of the slice and the shadow copy
in the south part. The band between them is at least 23 rows (6.2 um) tall,
so the copies stay 6 um apart, and at least tall enough to hold its own cells
(delay lines, comparator, ring node) at the outline's utilization. A band much emptier
than the fences finishes global placement long before them and then diverges
while it waits. Port buffers and every repair buffer that serves both copies
also land in the band. The fences span the full
core width, because narrow unfenced columns beside them kept the global placer
from converging. After repair, each new buffer or inverter whose fenced
neighbours all belong to one copy joins that copy's fence before detailed
placement.

Initiator-side pins (``in_lane``, ``in_valid``, ``in_dest``, ``ini_credit``)
are on the west edge and target-side pins (``out_lane``, ``out_valid``,
``in_tgt_credit``) on the east edge, both on M4 and rising in bit order from
south to north (initiator or target 0 southmost). Everything else is on the
south edge on M3, with ``clk`` at the middle where the top's trunk arrives.
The compare results and the flip settings sit at the east end of the south
edge, under the compare words of both copies, so that the comparator's
decodes and reductions stay in the east half of the band (slice route 2).

Safety partition
----------------

The safety partition has far fewer cells than planned, so at 54% it no
longer spans the die. Its height is set by the 42 um log SRAMs standing
upright, and its width by its cells at 54% beside the SRAMs and their 1 um
halos. The log's buffer 0 pair stands at the west edge and the buffer 1 pair
at the east edge, each pair with one SRAM mirrored so that both face a shared
channel. The three pattern SRAMs form the middle column, two against the
north edge and one against the south edge, all facing the middle channel.
The three channels share the width that the area leaves, at least 10 um
each. Pins go where no SRAM touches the edge: compare results, test beats,
flips, the ring and the resets on the north edge, clocks, fault outputs and
scan on the south edge, ``clk`` at the middle.

Top
---

The partitions are placed R0 in the bands of the plan, each band starting on
a row. The safety partition sits on the die's centre line, where the clock
trunk runs, with top cells free to use the band beside it. The sensor sits at
the centre of the middle band with a 4 um halo in which no row is left, and
M1 to M6 are blocked over it and its halo. Lane pins of the top sit on the
west and east edges at the height of the slice pin that they meet, so the
nets run straight through the boundary registers in the columns.
``npu_rd_in[b]`` (north) and ``npu_rd_out[b]`` (south) share their x, on every
other M7 track in a 36.9 um band that ends 1 um west of the sensor's halo.

The channel between the safety partition and slice 3 carries the safety partition's north pins
and slice 3's south pins, over 600 in all, and about a hundred nets of the ring and the compare
results run some 100 um along it. At 3.78 um it still overflowed in global routing on the routed
partitions' views (top routes 3 and 4), so it is 5.94 um wide where the other channels are 2.16 or
2.7 um. The 2.16 um came out of the middle band, which holds the sensor and its halo (26 um) with
the 2 um channels beside it as margin. Slices 3 and 2 sit one 2.16 um macro-grid step higher, the
sensor, slices 1 and 0 and the die stay where they were, and the safety partition, whose pins are
all on M3, stays on its rows. With the frozen slices the die is 290.088 x 309.960 um.

M1 to M6 are blocked over the sensor and its halo. The sensor's 41 signal pins lie on M4 at its
west edge, and the floorplan finds them by query and leaves each one an M4 lane from the halo's
edge to the pin. Everything else on M4 is blocked too. A net therefore reaches a sensor pin only
along its own lane and climbs outside the halo. With the whole west strip open on M4 (top route
5), foreign nets ran in it and some nets climbed to M7 inside the halo through the M5 and M6
blockages, which left 13 nets on the keep-out check and the router's shorts at the sensor's west
edge. The technology LEF sets ``USEMINSPACING OBS OFF``, so the router spaces a wire from the
blockage by the blockage's own width, and M4's spacing table asks 72 nm beside a shape wider than
25 nm. Each lane is therefore the pin's 24 nm with 72 nm on either side (168 nm). Lanes with only
the layer's 24 nm spacing left M4 spacing markers at every output pin in top route 8.

Every sensor pin is driven or read by a buffer just west of the halo, level with the pin, so that
only that buffer's short wire runs in the lane. The floorplan places the data buffers, and the
placement stage keeps them fixed and keeps repair off them and their lane nets. The clock tree
stage gives ``ring_clk`` and ``sns_clk`` their own buffers there. In top route 8 the configuration
inputs came from wire buffers in the channel above the safety partition, 116 um south, and
dropped from M7 to their pins inside the halo.

The global router sees the lanes as capacity and charges nothing for a via through the halo's
M5 and M6, so it still sent other nets along them to climb to M7 inside the halo, and a region
adjustment on M4 did not stop it (top route 13: all 35 markers left after eleven rounds). Each
global route of the top, the ECO stage's incremental one included, therefore runs with temporary
obstructions on M2 to M6 over the halo's west strip, from 0.7 um west of the halo (the gcell
that straddles its edge lies only 0.13 um outside it) to 1 um short of the pins, and the sensor's
own nets then get straight guides along their lanes. The detailed router sees the lanes open.
Top route 14's detailed route ended with no marker. The ECO stage sources the top's global
routing settings, since with the defaults M7 is closed over the partitions and its new nets went
round them (setup -1,010 ps in top route 13). With the strip open during its incremental route,
the stage's route left 55 markers in the strip (top route 14); closed, and with the stage's smaller
repair, it left none (top route 15).

Each partition gets a pair of VDD and VSS M7 straps, 0.544 um wide, centred on its supply pins,
because sign-off's drop analysis draws a third of each pin's current at its middle. The pair
took the top's VDD drop below its limit and VSS to 1.5037% (top route 14); with the VSS strap
on the die's centre line kept (see the bumps below), VDD read 1.35% and VSS 1.31% (top route 15).

M7 is blocked along the inside of every partition's west and east edges, 1 um wide. A vertical
M7 wire there can only come down onto the partition's own M6, and in top route 8 the router did
so at slice 0's west pins and at the safety partition's east edge, where a global-route gcell
(0.57 um) straddled the edge.

No cell is placed within 4 um of the safety partition's north-east corner, where the channel above
it meets the rows beside it. In top route 5, 76 of the 118 router markers and the LVS shorts lay
there, among cells packed up to the corner.

Cells placed by the floorplan
-----------------------------

The top floorplan places a few cells itself, FIRM through global placement, and the placement
hook releases them before its own repair, all but the sensor's pin buffers. Rows are cut at the macros before any of these cells
go down, since the row cutter leaves a row whole when something stands on it. Each cell keeps a
site clear of every tap column (taps stand every 24.948 um from each row's start) and of the row
ends, because tapcell skips a place that is taken. In top route 5 the feedthrough flops stood
on a tap column of the north strip and left 17 cells more than 30 um from a tap.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Cells
     - Count
     - Place
   * - feedthrough stage 1 and 2 flops
     - 288 each
     - every other row of the north and south strips, in bit order
   * - stage 1 output inverters (INVx4)
     - 288
     - the free row below each stage 1 flop
   * - feedthrough repeaters (BUFx6f)
     - 288
     - the middle band's eight lowest rows under the feedthrough band, bit order, 0.972 um apart
   * - sensor output and input buffers (BUFx4f)
     - 21 and 18
     - just west of the halo, level with each signal pin, kept fixed through repair
   * - safety partition output buffers (BUFx6f)
     - 82 (``test_lane``, ``fault_status``, ``fault_alarm``)
     - the rows nearest each pin, in the channel above or the south strip below
   * - ``test_mode`` tree (BUFx6f)
     - 3
     - at the port, in the south strip under the slices' pins (drives slice 3), in the middle band (slices 2 to 0)

The feedthrough crosses the die from stage 1 to stage 2 through an inverter that synthesis leaves
behind each stage 1 flop. Left to repair, that 300 um wire took buffers wherever legalization put
them, and spans of 213 and 214 ps on single repeaters gave the worst path at global route (top
route 5). With the inverter beside its flop and a repeater in the middle band, each bit runs two
straight M7 spans of about 135 and 165 um. The safety partition's test lanes run about 250 um to
the feeds of slices 0 and 1, and its own output driver took 420 ps into a first buffer that stood
far from the pin. ``test_mode`` is a constant in both modes, which repair leaves alone, so the
slices' pins had 2.1 ns of slew. None of these cells is dont_touch, because the timing-driven
global placer stops (RSZ-3006) when it cannot buffer a net into such a cell.

Partition clock trees
=====================

The partitions' trees come from OpenROAD's tree builder with clustered
sinks and the macros' clock pins parked while it runs, as ``flow/cts.tcl``
sets it up. The builder places its branch buffers where the tree puts them,
over an SRAM too, and the stage's detailed placement moves them to the
nearest rows. Placed around the SRAMs instead, every branch buffer of the
safety partition ended in its middle column, and the leaves of the outer
channels hung on 40 to 50 um of unbuffered wire.

The slice's tree is seven buffers deep, so it uses ``BUFx12f`` (about 9 ps
faster a stage than ``BUFx12`` at SS) under a ``BUFx16f`` root. The safety
partition keeps ``BUFx12``: with ``BUFx12f`` the builder clustered 20
registers a leaf, and the two branch levels left crossed the SRAMs on long
nets. Each SRAM's clock pin gets a ``BUFx16f`` of its own beside it, fed
from the net above the nearest leaf.

The slice's tree stage, in ``flow/sxb_slice/cts.tcl``, does four more things
once the tree is built. Every scan chain is stitched again so that it visits
its flops leaf by leaf, keeping its first and last flop. Stitched by
placement alone, a chain went from one clock gate's leaf to another's at
almost every hop, and each such hop needed a hold buffer at FF (the tree
stage's hold buffers fell from 5,116 to 867 in slice placement 5). Then the
``ring_clk`` registers that lie more than 20 um from their leaf buffer, the
ring's output registers beside their pins on the south edge, move to leaves
of their own under a new branch buffer on the root net. Without that the
builder hung them on leaves up to 86 um away, and their clock slew reached
114.9 ps at SS. A clock gate more than 25 um from its leaf buffer gets a leaf
buffer of its own beside it, on the same branch net. The builder had put
four gates from x 158 to 226 um on one leaf, and the farthest saw 92.8 ps
of clock slew at SS after global route.

Last, the slot registers of both copies (``slot_lane`` and ``slot_target``)
take one more ``BUFx12f`` after their leaf, about 35 ps at SS, as useful
skew. They capture the route lookup, whose path from the route table
through its SEC-DED check and the slot decision takes about 890 ps at SS
and set the slice's worst setup in every run so far, while the paths that
they launch had more than 350 ps to spare at global route in slice
placement 5. No port path starts or ends at them, so the port registers'
skew does not move.

The global router lays the clock nets above the leaves on M4 to M6 and the
leaf nets mostly on M2 and M3. The tree stage estimates the former with the
fitted RC of M4 to M6 (see Parasitic estimates), and the timer treats the
leaf nets as signal nets with the platform's RC. In partition clock 2 this
brought the safety partition's tree stage within 10 ps of global route and
the slice's within 30 ps (63 ps before).

A partition's tree aims at most at about 300 ps of insertion and about 40
ps of register spread at SS on routed wires, with its clock gates placed
with their registers and every leaf level balanced.

.. list-table:: Partition clock trees at global route (``clk``, SS, partition clock 2)
   :header-rows: 1

   * - Level
     - Insertion
     - Register spread, late at SS / early at FF
     - Aim
   * - ``sxb_safety``
     - 274.6 ps
     - 34.4 / 16.0 ps
     - 300 ps, 40 ps
   * - ``sxb_slice``
     - 409.5 ps
     - 54.1 / 29.8 ps
     - 300 ps, 40 ps

The slice misses both aims. Its depth and the separate tree of its 64
clock gates, whose clock pins are reached from 235 to 276 ps, are the
largest causes left.

A structure of our own (a spine to one node per column, register taps and
clock gates under the nodes, delay cells to balance the leaf groups, trunks
on M5 and M6) was tried in partition clock 1. It shortened the slice's
insertion at the tree stage (389 to 350 ps) and halved its spread there,
but lost the balance on global-route wires and doubled the hold misses, so
it is not in the flow.

``flow/clock_report.tcl`` prints, at the end of the clock tree, global
route and final stages of each partition, the minimum, mean and maximum
arrival of every register group at SS (late) and FF (early), the worst clock
slew, the insertion and the spread of each clock, and the counts of cells,
clock tree cells and hold buffers. The groups are the slice's copies, delay
line, comparator and ring node, and the safety partition's injector, log,
collector and ring node, with the SRAMs and clock gates apart.

Hold repair
===========

The clock tree, global route and ECO stages repair hold at SS and FF
together. The first pass may use the HB delay cells, which cost far fewer
cells than plain buffers on long hold misses, but paths that start at an
input port are left out of it (``repair_hold_with_delay_cells`` in
``flow/common.tcl`` sets them false for hold while it runs). Their window is
set by the port's budget, and an HB4xp67 that an earlier pass had put on
``cmp_syndrome[64]`` took 145.7 ps at SS and left setup at -42.3 ps on the
routed safety partition (safety route 8). The tree stage leaves those paths
to global route, whose plain buffers took the partition's setup at the end of
that stage from -42.7 to -3.0 ps (safety route 9). Repair leaves an endpoint
alone when its setup slack is smaller than the delay of the cell it chose,
and with the HB cells open that is a long one. At global route a second pass
with plain buffers therefore follows and takes the narrow windows and the
input ports' paths. The safety partition's compare inputs from the slices keep
187.5 ps of the period inside the partition, and the capturing registers sit
about 40 ps after the mean arrival that the input delay counts from, so with
the 5% derates on the clock little of that window is left. On the first
global-route database of safety route 4, the second pass took them from
-21.8 to -4.1 ps at FF with 126 more buffers, and their setup slack fell to
2.8 ps at SS. The same pass at the tree stage, on placement parasitics, left
them 90.6 ps short of setup at the start of global route, so the tree stage
has none. In the first ECO run of safety route 4 a plain pass added 46
buffers at those inputs, the legalizer moved them up to 29.6 um to find room
in the full rows, and their new wires took setup from +7.2 to -84.8 ps at SS.
The ECO stage's plain pass therefore keeps 10 ps of setup and legalizes
within 10 by 2 um first. Those inputs now come from the slice's second
register stage and keep 234.375 ps inside the partition (specification,
Partition timing budgets), which leaves hold repair room for one or two
plain buffers.

The top's tree stage still repairs the paths from its input ports with the
delay cells, since its hook redefines ``repair_hold_with_delay_cells``. The
boundary registers' clocks arrive about 100 ps after the register that the
port delays count from, so after the tree 1,618 port paths missed hold by up
to 109 ps, and the global route stage's plain-buffer pass was still in its
first iteration over them after 25 minutes (top route 9). With the delay
cells the tree stage added 2,103 hold buffers and ended with hold met at SS
and FF.

The global route stage ends with hold repair too. Its second setup pass keeps
every buffer (``-skip_buffer_removal``), and a last pass with plain buffers
follows that pass's legalization. It leaves 30 ps of setup beside each buffer
and is legalized within 10 um along the rows and 2 um across them. In global
route repair 1 it found only the compare inputs without that setup room and
added two buffers, so those inputs still end the stage at -8.6 ps at FF.
Where that legalization cannot place every cell within the limit, the stage
legalizes again without it and says so in its log. In safety route 7 the
compare inputs' hold buffers filled the rows below their pins, 12 cells
(six ``syndrome_q`` flops among them) found no place within the limit, and
the second legalization moved cells by up to 15.3 um.

Top clock tree
==============

The top builds its own clock structure in ``flow/sxb_top/cts.tcl``, which
the clock tree stage sources in place of its generic tree build. The stage's
SDC reading, repair and detailed placement follow as for the partitions.

``clk`` enters on M7 at the middle of the south edge, and every partition's
``clk`` pin sits at the middle of its own south edge, in the channel below
it. One trunk serves the partitions and the top's own registers. Its root
buffer stands in the south strip beside the pin. Buffers can only stand
where rows are, so the trunk stops at four nodes: the south strip, the rows
beside the safety partition's east edge, a hub in the middle band east of
the sensor's halo, and the north strip. The north strip's node hangs off the
hub and every other node off the root, so no branch climbs past its sinks
and comes back. In top route 5 the partition trunk climbed to the hub and
came down again to the safety partition's pin, about 250 ps of the
partition's arrival.

Partition pins
--------------

Each partition pin has a ``BUFx24`` driver of its own in the row nearest the
pin, fed from the node that reaches it soonest (trunk wire from the root,
plus 50 um for every buffer on the way). On the current outline all five are
fed from the root, by straight M7 wires up the centre line over the
partitions and the sensor. The drivers stand near the pins rather than at
the node because the placement estimate takes a clock net that drives only
sinks for a signal net, with the platform's signal resistance, so a long
wire belongs on the net above the driver.

A partition's registers see the clock at its pin arrival plus the
partition's own insertion delay. The script reads that delay from the
partition's timing view for the stage's first corner (SS), midway between
``min_clock_tree_path`` and ``max_clock_tree_path`` of its ``clk`` pin, and
stops if a view states none. No figure is written into the script, so a
partition with a new tree moves the balance by itself.

Register groups
---------------

The top's registers are grouped by their nearest band and by side: W and E
for the columns beside the partitions, L and R for the two halves of the
band between them. Each group gets a ``BUFx16f`` tap at the centre of its
sinks, fed from the nearest node, and a group more than 80 um from its node
gets a repeater halfway. ``clock_tree_synthesis -clk_nets`` then builds a
leaf tree under every tap (``BUFx4``, ``BUFx8``, ``BUFx12f``) and leaves the
trunk alone. The taps are ``BUFx16f`` because the tree builder skips a net
whose driver is one of its own buffers. The builder left some leaf trees'
buffers far from their registers (all eight of group 1L's in the south strip,
50 to 56 um away, which gave 68.7 ps of clock slew at TT in top route 8), so
each buffer of a leaf tree that stands more than 10 um from the centre of its
loads is moved there with its dummy loads before the balance (top power 1).

Balance
-------

The latest partition (pin arrival plus view) or register group sets the
target. Every other partition driver and tap gets a chain of delay cells
ahead of it, in up to four rounds with detailed placement between them. The
chains use the hold buffers ``HB1xp67`` to ``HB4xp67`` (32 to 86 ps each at
SS) and ``BUFx2``. A round fills each shortfall from below and leaves
anything within 12 ps. Since the partitions' insertion (about 300 ps for a
slice) is longer than the top's own leaf trees, the delay cells sit mostly
ahead of the taps, and the partition pins are the earliest sinks of the
tree.

Layers, rule and estimate
-------------------------

Clock nets are routed on M6 and M7 (the top's global route hook sets
``-clock M6-M8``, with M8 kept at no capacity as for signals), and the tree
stage estimates them with M6's RC across and M7's along. Every clock net
that drives a buffer carries the rule ``clock_trunk``: twice the spacing on
M4 to M7 at the minimum width. A wider wire breaks the deck either way. A
width that is an even multiple of the layer's minimum fails ``M4.W.3`` to
``M7.W.3``, and an odd multiple fails ``V6.M7.AUX.2`` (and its V4 and V5
twins), which wants each via exactly as wide as the metal above it, under
the router's single-cut vias. Top clock 1 ran with three times the width,
before the via rule was seen.

The placement estimate treats a clock net that drives only sinks as a
signal net. After the leaf trees are built the stage therefore estimates
clock wires with M6 and M7's RC. While the balance measures, signal wires
take M6 and M7's own RC, which is what the leaf nets and the partition
drivers' nets are routed on, and the platform's signal RC afterwards. The
stage's repair thus still sees those nets as signal nets.

Arrival report
--------------

``flow/sxb_top/clock_report.tcl`` finds the sinks by query (each partition's
``clk`` pin, each tap and the registers below it, registers on paths to and
from ports) and prints the minimum, mean and maximum arrival at SS for every
partition pin with its view's insertion, every tap group, every function
(feeds, boundary, feedthrough stages, agreement, control) and the port
registers. The tree stage prints it before and after the balance, and the
global route stage after its skew report. Arrivals are midway between early
and late, as the port budgets count them.

Other clocks
------------

``ring_clk`` gets the same trunk, drivers and taps without the balance. Its
registers lie along the whole die, and one tree built from the pin left leaf
buffers up to 170 um from their sinks (537 ps of clock slew at TT).
``sns_clk`` has one sink, the sensor, which the tree builder skips. It gets
a repeater at every node south of the sensor.

Power grid
==========

Partitions have M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um)
at 5.4 um, as the platform's grid. The M6 straps are the partition's supply
pins. Each SRAM of the safety partition has a grid of its own, M5 pairs
0.408 um wide every 1.08 um joined to its M4 supply pins and to the M6
straps, since a 6 um pattern SRAM lies under one M6 pair at most and fed
through the core's M5 straps alone it dropped 2.05% (safety route 3). The
safety partition takes its core M5 straps at 2.7 um. Its channels between the
SRAM halos are about 9 um wide and held a single M5 pair at 5.4 um, so the
``BUFx16f`` SRAM clock buffers at the channel edges fed their rails from
3.4 um away and dropped 1.18% (safety route 5). Over each SRAM, M5 is blocked
for signals, because the SRAM grid's pairs leave gaps of only 0.192 um beside
0.408 um straps, and signals cross the SRAMs on M6 (safety physical 1).
The top builds rails in its own rows, M5 straps at 2.7 um, and M6
straps at 5.4 um with VDD and VSS half a pitch apart, so that the M8 straps
above them can be 1.6 um wide. M9 straps are 2 um wide, three of a net in a
group, VDD and VSS groups 10 um apart, and are the top's supply pins, where the
bumps land. Over each partition 0.288 um M8 straps lie directly above the
partition's M6 pins, joined by stacked vias through M7, and a 2 um M8 strap
in every gap between two pin pairs, VDD and VSS in turn. Pitch, offset and
net order come from the partition's own pins. Over the safety partition they
belong to its instance grid. Over a slice they belong to the core grid and
run on across both columns to the core's edges, so that the columns beside
the slices draw from the slices' straps and the M9 straps over them (top
power 1). The top's own 1.6 um M8 pairs stay out of the slice bands. The sensor's VDDS and VSS pins
run upright on M7. An instance grid crosses them with M8 straps of VDDS and
VSS, and the core's M9 straps that pass over the sensor join its VSS to the
core's. VDDS also has a 0.8 um M9 strap on the sensor's centre line, under its
own bump. Cuts between M6 and M8 and between M8 and M9 are spaced by
``-cut_pitch`` (0.078 and 0.114 um) to keep the via spacing rules.

Top grid
--------

The M6 straps, the partitions' M6 supply pins among them, meet the M8 straps above them only
where an M7 strap crosses. The M7 straps form one lattice over the die and the partitions, 0.288
um wide, VDD and VSS 5.4 um apart, and leave the feedthrough band free. A via stack along the whole
length of two parallel straps would put an M7 bar over every M6 strap and close M7, the only layer
that crosses a partition. The partitions' grids carry a 1.89 um halo above and below, which keeps
the core's straps out of the channels between stacked partitions and still reaches the rails of
the last rows beside them.

Top supply and static drop
==========================

Power enters from a 40 um bump array with 16 um pads, centred on the die's
centre line and on the sensor's centre, VDD and VSS alternating. The bump
over the sensor is VDDS, and its four neighbours are VSS. The deck allows M9
at most 2 um wide, so each net runs in groups of three 2 um straps at a
3.33 um pitch (8.67 um a group), and the groups are centred 5 um either side
of the centre line, VDD and VSS in turn every 10 um. Every pad then lies over
the two inner straps of its own net's group, and the M8 straps tie the outer
one to them. At the east edge, what is left of a VSS group is the east
column's VSS strap. The west column's VDD strap stands on its own at the core's
edge (x 0.84 to 2.84 um). Single 5.6 um straps, as wide as the pads allowed
because sign-off takes M9 at 0.4 ohm a square, broke the width rule along
their whole length in top route 5 (28 markers of M9.W.5 in the windows drawn).

pdngen leaves out an M9 strap that comes near one made earlier, without a
message: a 3 um strap 1.8 um from a 5.6 um strap and a 1.6 um strap 1.4 to
1.5 um from another were lost, while straps 1.73 um apart that one call makes
are kept, and a strap that pdngen adds near an earlier one can also come out
0.8 um wide. So one call makes all six straps of a 20 um pitch, and the west
column's strap, which that call made 0.8 um wide, is made first, 2.9 um from
the next strap. The VDDS strap is made first too. On the sensor's centre line
it left out the two core straps beside it, 0.2 and 0.4 um away, one VDD and
one VSS, and the safety partition's centre, under that gap, read a VSS rise
of 1.5037% (top route 14). The VDDS strap therefore takes the centre of the
VDD strap nearest the sensor's centre, 1.6 um west of it, still under the
bump's pad and across the sensor's M8 VDDS straps. Only that VDD strap is
left out; the VSS strap east of it stands 1.9 um away and is kept, so the VSS
group there has its three straps and the VDD group two.

The clock trunk's buffers stand in clusters on the die's centre line, at
every node of the trunk, and each draws a few mA. Twelve M5 straps at 0.54 um
(the trunk band, 6.48 um wide) cover the centre line in the top's own rows.

The sign-off configuration takes the bumps as ``power.sources``. The list is
generated by ``flow/sxb_top/bumps.tcl`` from the top's power grid database:
for every bump it finds the straps of its net that run fully under the pad and
spreads points along them until their squares cover the strap over the pad's
length, because sign-off makes each point a square of the strap's width. ``make bumps`` writes the list to
``build/sxb_top/bumps.toml``, and ``make bumps-check`` compares it with the
list in ``signoff/sxb_top.toml``, which must be copied in again whenever the
outline, the sensor's place or the grid moves. ``make bumps-check-case``
shows that the check fails on a list with one point moved.

M8 and M9 have no resistance in the platform, so every stage that runs
``analyze_power_grid`` or the final report must set them first
(``set_layer_rc -layer M8 -resistance 8.4e-3`` and ``-layer M9 -resistance
8.9e-3``, the extraction rules' figures). Sign-off ignores that and uses
0.401 ohm a square for both, like M7. Our drop runs therefore set every
layer's resistance to sign-off's figures, and feed each net only at the
source points, as squares of the strap's width, as sign-off does.

Drop analysis
-------------

The grid was rebuilt from these scripts on two databases of the same top
run: the placed one, and the one after the clock tree stage. That run has the
314.55 um outline from before the partitions moved onto the 2.16 um macro
grid. The bump list in the configuration follows the current 316.44 um
outline, on which no drop analysis has run yet. The power is an
estimate at TT (0.7 V), vectorless with an input activity of 0.1. Each slice
counts 55 mW and the safety partition 16.8 mW (its logic, and 1.5 mW for
each SRAM as the specification counts them), and the sensor 0.5 mW from
VDDS. The top's own cells draw 8.7 mW when placed and 24.3 mW with the clock
tree (11.4 mW of it in the tree). The partitions' timing views still lump
each partition's whole clock tree into its ``clk`` pin (2.8 pF for a slice),
which would charge the trunk buffer in front of it with the partition's own
clock power, so those ten buffers were counted at 50 uW each.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure (budget)
     - Placed, before
     - Placed, after
     - Clock tree, before
     - Clock tree, after
   * - VDD drop (1.5%)
     - 2.36% (16.5 mV)
     - 1.35% (9.4 mV)
     - 18.67% (130.7 mV)
     - 8.59% (60.2 mV)
   * - VSS rise (1.5%)
     - 2.08% (14.6 mV)
     - 1.17% (8.2 mV)
     - 20.13% (140.9 mV)
     - 6.71% (46.9 mV)
   * - Worst slice pins, VDD and VSS
     - 15.3 and 14.0 mV
     - 9.4 and 7.7 mV
     - 15.7 and 14.4 mV
     - 9.6 and 7.8 mV
   * - Cells over 1.5%, VDD and VSS
     - 8,978 and 5,752
     - none
     - 16,090 and 15,320
     - 3,395 and 6,402
   * - Sensor, VDDS drop and VSS rise (1%)
     - 1.94% (0.60 and 13.0 mV)
     - 0.80% (0.62 and 5.0 mV)
     - 2.16% (0.60 and 14.5 mV)
     - 0.82% (0.62 and 5.1 mV)

Before, the 1.6 um M9 straps spread the current from the bumps badly enough
that the partitions' own pins sat at 14 to 16 mV. The columns were worse,
because the west one had only a VDD strap on M9 and the east one only a VSS
strap, and their M8 straps do not meet the partitions' M8 straps, so the
other net reached them only through the channels. The sensor's VSS rise
came from the same spread between its VSS bumps, 40 um away.

On the placed top every figure now meets its budget. The worst VDD point is
slice 1's own pins, midway between VDD bumps, and the worst VSS point a
register in the west column.

With the clock tree the budget is still missed, by the trunk and by busy
buffers in the west column. The worst cells are the trunk's node buffers in the two
strips between the sensor's halo and slices 1 and 2 (y 165.5 and 192.5 um).
The sensor's keep-out blocks M1 to M6 over its halo, and the strips are too
narrow for a 1.6 um M8 strap beside the partitions' edge straps, so VDD
reaches those rows only along M6 from 16 um away. The west column's VSS stays
near 12 mV, with up to 31 mV at single buffers (a repair buffer at x 7.1,
y 109.4 um drops 32.7 mV of VDD), because no bump lands on
any strap of theirs and the west column's VSS comes in through the
partitions' M8 from 20 um away. Three changes outside the grid would remove
most of it: trunk nodes placed outside the strips beside the sensor's halo
(or split over more rows), a keep-out that leaves supply nets free (M5 and M6
straps could then cross the halo), and partition views whose ``clk`` pin has
the input capacitance of its first buffer.

An earlier analysis of the same kind read 5.5% (VDD) and 4.7% (VSS) on an
older clock tree database. It fed the nets through 16 um voltage-source pads
and gave M8 and M9 the extraction rules' resistance, so its figures do not
compare with the ones above.

Not run: sign-off itself (the workload's power needs the routed design), and
the partitions' power from their own runs, which will replace the 55 and
16.8 mW above.

``flow/sxb_top/drop.tcl`` runs the flow's own analysis on any top database:
``DB=build/sxb_top/place.odb BUMPS=build/sxb_top/bumps.toml IR=build/sxb_top/drop
openroad -no_init -exit flow/sxb_top/drop.tcl``. It feeds VDD and VSS only at the
bump points of the sources list, as squares of the strap's width, gives M8 and
M9 the extraction rules' resistance, and writes each net's voltage file. At
SS with the default activity it reads less than sign-off but finds the same
worst points: on top route 5's clock tree database 1.31% (VDD, west column)
and 1.42% (VSS, ``clkbuf_leaf_7_clk_leaf_5E15132`` in the east column),
where sign-off read 1.86% and 2.33%. The columns stay the worst places
because their M8 straps do not meet the partitions' M8 straps, so the net
whose M9 strap does not straddle the partition's edge (VSS in the east
column, VDD in the west) reaches its column only through the channels and
strips. The slices' M8 straps now cross the columns, and sign-off's ir check
on top route 8's final database with that grid read 0.82% on VDD and 0.84%
on VSS, where top route 8 read 2.11% and 2.58% (top power 1).

Scan flops
==========

Before placement every ``DFFHQNx1`` is replaced by an ``SDFHx1`` of the same
name, with SE on ``scan_en``. Until the chains are stitched, SI is tied low by
one tie cell for every 64 flops of the same copy, taken in name order, and
the ties of a copy join its fence. A single tie net with a pin on every flop
kept the global placer from converging, and a floating SI counts as an
unconstrained endpoint. Clock gates come from the RTL's ``sxb_clock_gate``
wrapper.

Scan
====

The placement stage stitches the scan flops into chains before it repairs
anything. ``flow/scan.tcl`` is sourced from ``flow/place.tcl`` right after the
global-placed database and the SDC are read, so that ``repair_design``
buffers the new scan nets and detailed placement legalizes the new port
buffers with the rest.

Chains
------

Each level stitches only its own flops. At the top, ``scan_in[57:6]`` and
``scan_out[57:6]`` belong to the partitions and are wired to them in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chains
     - Partition chains at the top
   * - ``sxb_slice``
     - 0 to 10
     - 11
     - ``u_slice<k>``: ``[12k+21:12k+10]``
   * - ``sxb_safety``
     - 0 to 2
     - 3
     - ``u_safety``: ``[9:6]``
   * - ``sxb_top``
     - 0 to 4
     - 5
     -

The clock of a flop is found by tracing its clock pin back through clock gates
and buffers to the ``clk`` or ``ring_clk`` port, and every chain holds flops
of one clock only. ``sns_clk`` clocks no flop, so it has no chain. A flop whose
clock leads to neither port stops the stage. The reset synchronizer flops
(``DFFASRHQNx1`` in ``sxb_reset_sync``) have no scan twin and stay out of the
chains. In ``test_mode`` the synchronizer passes its pin straight through, so
the registers behind it are reset from the pin during test.

The flops of one clock are split into its chains by recursive bisection, with
chain lengths equal to within one flop wherever the cut is free. Where the
flops of both slice copies are present, the cut must keep each copy's fence
whole, so that no chain runs from one copy into the other. Flops of the band
between the fences may join either side. Inside a chain, the flops are split
again down to bins of 32, each bin is walked as a serpentine over its rows,
and the two halves of every split are turned so that their ends meet closest.
The chains of a clock are numbered west to east and start at the end nearer
their ``scan_in`` pin.

A synchronizer's second stage is moved right behind its own first stage in the
chain. The first stage then still drives only the second stage, which the
sign-off crossing check requires, and no chain can end on a first stage.

``scan_in[k]`` drives the first flop's SI through a new ``BUFx2`` placed at
the pin and outside the fences. The last flop's QN drives ``scan_out[k]``
through the port buffer that held the port low. The tie cells that held SI low
are removed with their nets.

``SDFHx1`` has only an inverted output, so a chain inverts at every flop. A
chain of ``L`` flops shows the bits of ``scan_in`` at ``scan_out`` after ``L``
rising edges, inverted when ``L`` is odd.

In the shift SDCs, the ports of the ``ring_clk`` chains (slice 11, safety 3,
and 5, 9, 21, 33, 45 and 57 at the top) count from ``ring_clk`` and the others
from ``clk``. The functional SDCs of every level do the
same. At the top, each chain's first and last flops are the ones nearest to
its ports, since the chains span the die while the ports sit on the south
edge. Counted from ``clk``, they would meet their flops only through
the bounded crossing between the clocks, which has no hold check.

The stage writes ``build/<level>/scan_chains.txt`` with one line per chain
(index, clock, length, first and last flop), and its log gives each chain's
length, the wire between its flops and the fences it visits.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chain
     - Wire between flops
     - Shift simulation
   * - ``sxb_slice``
     - 961 to 978 flops
     - 86 flops
     - 1.3 to 2.5 mm a chain
     - 3 min
   * - ``sxb_safety``
     - 476 to 477 flops
     - 478 flops
     - 1.1 to 1.6 mm
     - 17 s
   * - ``sxb_top``
     - 740 to 742 flops
     - 180 flops
     - 0.9 to 5.0 mm
     - 40 s with the 52 partition chains

In the slice, five chains lie in the primary fence with at most 8 band flops
each, six in the shadow fence with 41 to 273 band flops each, and the ring
chain lies in the band, so no scan net joins the two copies. The top's longest
chain (5.0 mm) collects the flops spread over the south strip and the middle
band.

Checks
------

The floorplan check traces every chain from its ``scan_in`` port through
buffers and fails unless every scan flop lies on exactly one chain, each chain
ends at the ``scan_out`` port of its own index, holds at most 1,000 flops on
one clock, and takes each synchronizer's second stage right after its first.
At the top, a port that leads to a partition's ``scan_in`` pin must come back
from the same partition's ``scan_out`` pin of the same bit.

``make scan-check-<level>`` writes the level's netlist from its database
(``build/<level>/place.odb``, or the stage named by ``SCAN_STAGE``) and shifts
it in Icarus Verilog with ``flow/checks/scan_shift.py``. The cells are the
kit's Verilog models, copied under ``build/scan/<level>/shift`` for the R, L
and SL flavours with 20 ps from clock to output on every flop. We add that
delay because with the kit's zero delays a flop behind eight clock buffers
samples its neighbour's new value in the same time step, and the chain skips
a stage. Macros are replaced by stubs whose outputs are low, and a
partition's chains become inverting shift registers of the lengths in its own
``scan_chains.txt``. All clocks run at 10 ns in phase, ``scan_en`` and
``test_mode`` are high and the other inputs low. Every ``scan_in`` takes
random bits for the longest chain plus 128 edges. The check fails unless each
``scan_out`` shows its own input's bits after exactly the listed length, with
the inversion, over all 128 edges of the window, the first flop of each of the
level's own chains after one edge and its last flop with ``scan_out``, and
the netlist holds as many scan flops as the chain list.

``make scan-shift-check`` shifts every level in the same way on its final
database (``build/<level>/final.odb``, the one that its full ``signoff run``
judged), and ``make signoff`` runs it among the project checks.
``scan-shift-check-dry`` shifts the flow's databases of ``CHECK_STAGE``
instead. The chain lists stay the placement stage's. The slice's clock tree
stage stitches each chain again leaf by leaf but keeps its clock, length,
first and last flop, which is all that a list holds, and the later stages
change only buffers and cell sizes. A chain that is cut after placement, or
joined to another, or that no longer starts or ends on its listed flops,
therefore fails the shift.

``make scan-check-cases`` damages stitched databases and expects each check to
fail, and ``make scan-shift-case`` does the same on the safety partition's
final database.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Case
     - Check
     - Expected failure
   * - ``slice_chain_ends_on_sync.tcl``
     - floorplan check
     - ``scan_sync``: ``scan_out[0]`` taken from a first stage
   * - ``safety_chains_crossed.tcl``
     - shift simulation, placed and final
     - ``scan_out``: chains 0 and 1 swap their tails

Not yet covered
---------------

* The flow's own timer passes no clock edge through a clock gate whose test
  enable is held high, so in the shift mode it leaves the gated flops
  untimed. Sign-off times them.

Placement
=========

Placement runs at the slow corner with the functional SDC, 5% derates and 28 ps
of setup uncertainty, on ideal clocks. Global placement is timing-driven and
routability-driven at a target density of 65%, and the partitions' at 58%. The
slice sits at 52% utilization, and at 65% its cells gathered in clumps that
the tree and the hold buffers filled further, while the detailed route of
slice route 3 spent most of its 4.1 hours on M2 end-of-line and short
markers. In the safety partition at 65% the west channel, between the two
westmost log SRAMs and below the compare inputs' pins, held 266 um² of cells
after the tree stage, about two thirds of its free area, and its vertical
tracks ran out: global route stopped with 447 overflow, mostly on M5 (first
build of safety route 7). At 58% the same netlist routed with none after 6
extra rounds. Its timing passes weight nets
but keep none of the resizer's buffers, because those join no fence and
thousands of them pressed into the band made the placer diverge (GPL-0305).
The top places without the routability passes: its congestion comes from the
partitions, which leave only M7 over them, so inflating cells relieves nothing
and the passes only revert to their snapshot again and again (GPL-0087). The
placement stage then runs ``repair_design`` and a setup repair
(``repair_timing -setup``, without pin swaps, on every violating endpoint),
joins the new buffers to their fences, and runs detailed placement and
mirroring.

The figures below are after detailed placement, on ideal clocks, at the slow
corner, from the RTL as synthesized for the run. The slice's target is a WNS no
worse than -47 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Global placement
     - Whole flow
   * - ``sxb_slice``
     - -21.1
     - -305
     - 86
     - 1,269 s
     - 29 min
   * - ``sxb_safety``
     - +98.7
     - 0
     - 0
     - 80 s
     - 3 min
   * - ``sxb_top``
     - -91.9
     - -606
     - 14
     - 109 s
     - 8 min

The slice's global placement spends most of its time in the two timing-driven
passes, each of which re-buffers the whole netlist virtually (about 8 minutes
each on four threads). With global placement by wirelength, CI's slice took
5 minutes 23 seconds from synthesis to global placement on four threads, and
its repair and detailed placement take about 2.5 minutes more.

In the slice the worst path is the comparator's exact-match logic, from its
middle register (``u_compare.extra_middle``) through the flip decode and a
13-level AND tree to ``cmp_exact``, all in the band. Repair left it 21 ps
short with two weak drivers on it: a ``BUFx2`` at 29 fF (105 ps, 194 ps of
slew) and a ``NOR2x1`` at 12 fF (133 ps). The other misses are the primary's
test slot (``slot_lane``, 57 endpoints) and ``beat_select`` (27), both fed from
the ``test_valid`` input within its 35% budget, and all within 9 ps. Scan
flops were not resized in these stages then. Since slice route 5 the
dont-use list bars only the falling-edge scan flops, so repair may resize a
rising-edge scan flop or change its threshold voltage. On the slice's worst
paths at global route an ``SDFHx1`` at RVT took about 96 ps from clock to
output at SS, where its SLVT twin takes about 60 ps. Slice route 5's repair
swapped 128 of its 10,893 scan flops (126 to SLVT, 2 to LVT).

At the top the worst path starts at the registered copy of the fabric reset
(``safety_rst_n``), which the placer put in the middle band west of the
sensor. It resets the feed copies of the target credits in the east column,
and the route across the die to them takes eight buffers and 770 ps.
That register alone serves both columns and all four slices' feeds, so it
cannot meet the cycle from any one place. A copy per column or per
``top_slice_feed`` would. The first top placement, with the synchronizer
itself doing this job, missed by 176 ps. The other misses are two inputs of
``u_slice0`` (``test_valid``, ``inject_enable``, -69 ps): their
``top_slice_feed`` registers sit between the safety partition, where the test
beat starts, and slice 0, so the wire from the register to the slice pin
overruns the 328 ps that the slice's budget leaves the top. Placing each
``top_slice_feed`` beside its slice's pins would take the long wire before
the register instead.

The safety partition meets its budgets. Its worst path is the fault output,
which leaves ``fault_alarm`` and reaches its pin in 146 ps, 99 ps inside its
budget.


Top repair after legalization
-----------------------------

At the top, repair places buffers at Steiner points over partitions and in channels, and
legalization moves them to the nearest rows, often a strip or a column away. The top's placement
hook (``flow/sxb_top/place.tcl``) repairs design and setup again after legalization and legalizes
once more, up to three rounds while the worst slack improves. Before that, it releases the cells
that the floorplan placed, and gives every load of a constant its own tie cell
(``repair_tie_fanout``), since synthesis maps all constants to one tie cell of each kind and
their nets spanned the die (1.1 to 1.2 ns of slew at the slices' ``slice_id`` pins and the reset
synchronizers, top route 5). The global router closes the top
routing layer over a macro whose layer below is obstructed, which at the top is M7 over every
partition. The top's global-route hook (``flow/sxb_top/global_route.tcl``) adds M8 to the range
with no capacity, so that M7 stays open and no signal is routed on M8. Detailed routing stops at
M7.

With M8 in the range, the router still halves M7 over every macro, to leave room for vias up
from a layer whose neighbour below is obstructed. Over a partition no net on M7 can change
layer, so the reserve only takes away tracks: 4 of the 8 that an M7 gcell holds. The feedthrough
bus needs 4.5 tracks a gcell in its 37 um band, which the router could then never fit, and top
route 7 negotiated for 73 rounds before it converged on long detours. The hook sets M7's
adjustment to -1.0, which doubles the layer back over the macros. Outside them it counts twice
the tracks. The routes stay at or below 8 nets a gcell there, except in a few gcells of the
sensor's halo west of its pins (top global route 2).

The same hook gives M4 and M5 their full capacity, since at the top they reach no cell pin and
the common 10% reserve for pin access only narrows the channels, and it raises the global
router's negotiation rounds from the stage's 30 to 100 for the top alone (the router's own
default is 50). Top route 4 overflowed by 473 edges after 30 rounds, and its database converged
after 32 rounds in a rerun with 100. The stage's command line is shared with the partitions,
whose routed databases depend on the script's content, so the hook wraps ``global_route`` for
this level rather than changing the shared line. When the partitions are next rebuilt, the
limit belongs in the shared script as a per-level setting.

The router still reaches M8 in the gcell of a few north-edge M7 pins: top route 5's global route
left 14 guides on M8, or on M7 with a via up to M8, on seven ``npu_rd_in`` nets, and detailed
routing stopped at once on the first of them (DRT-0155, a guide outside its M2 to M7 range). The
same wrapper takes every such guide out after each global route, so the pin keeps its M7 guide
and no wire can be drawn on M8.

The hook also sets up the stage's repair. The sensor's pin buffers are dont_touch from placement
on, and repair cannot put a buffer ahead of one, so the nets into the sensor's input buffers are
kept from repair as well. Repair at placement leaves those nets on wire buffers about 120 um south
of the sensor's buffers, and ``repair_design`` stopped on one of them (RSZ-3006, release run 2).
Every cell that drives a clock net is fixed for the stage, so that the legalizations after the
hold passes move only logic and repair buffers and the balanced tree stays where the clock tree
stage measured it. In release run 2 the legalization after the second hold pass (2,280 buffers)
took hold from +10.0 ps to -107.8 ps with the tree free, and left 34 endpoints at -50.6 ps with
it fixed. A repair pass that stops with RSZ-3009 or at its buffer limit (RSZ-0060) keeps what it
placed, and the later passes and the ECO stage repair the rest.

Feedthrough stages and port buffers
-----------------------------------

The two feedthrough stages are placed by the floorplan, because the global placer left to itself
put nearly all of stage 1 in the south strip, and it cannot take a region in a design with macros
(it counts the macros' area against the region and diverges, GPL-0304). Stage 1
(``u_feedthrough.north_stage``) fills every other row of the north strip under the ``npu_rd_in``
pins, and stage 2 (``npu_rd_out[b]$_DFF_P_``, named by synthesis after the port that it drives)
every other row of the south strip over the ``npu_rd_out`` pins. Each stage spreads over a width
that holds its flops and port buffers at 45%, 37 um in the north strip and 52 um in the south
strip, with bit b in column b / rows as the pins run. The flops stay FIRM through global placement
and repair, and the top's placement hook releases them, so that later legalization can make room
beside them for clock and hold buffers. Packed into 14 rows, stage 2 filled the south strip and its
clock leaf could not be routed.

The hook also moves every port buffer that stands more than 50 um from its port next to the port.
The global placer pulls a port's buffer towards the pin at the other end of its net, and the scan
ports of the northern slices then kept 250 to 300 um of unbuffered wire between buffer and port.
``repair_design -max_wire_length 250`` then splits each such net once, and legalization takes the
buffer to the middle band. A limit of 120 um added over 1,300 buffers, most of them in the strips,
and global routing no longer converged.

Checks
======

``make ci-flow`` synthesizes the slice and places it from a global placement
by wirelength (``GPL_MODE=wirelength``, which takes under a minute where the
timing-driven one takes twenty) through detailed placement, since fences and
spacing are only legal after it. It then holds the slice to
``flow/checks/ci_flow.tcl``, which fails on an SDC pattern that matches
nothing, on a ``check_setup`` finding (unconstrained endpoint, unclocked
register, clock problem, loop), on a macro that is not fixed, outside the
core, off the manufacturing grid, in an orientation it does not allow or
overlapping another, and on a supply pin on no supply net or a supply net that
``check_power_grid`` finds broken. Inputs without an input delay are left to
sign-off, because the top's asynchronous resets have none by design. The
target also runs the top's copy check.

``make floorplan-check`` runs ``flow/checks/floorplan_check.tcl`` on placed
databases that are already built (``FLOORPLAN_LEVELS``, by default the slice
as CI leaves it). It checks placement, utilization against the outline's
target, the SLVT share (under 25% of the cells), scan flops and their enable,
pin and strap layers, and per level the copy spacing, pin sides, bit
order and clock pin (slice), SRAM orientation, channels and halos (safety), and
bands, aspect ratio, sensor keep-out and routing blockage, feedthrough pins and
lane pins (top). The copy spacing is measured between cells, with each buffer
assigned to a copy by its connections, not between fence outlines.

``make netlist-check`` runs ``flow/checks/copy_check.py`` on the top's netlist.
It follows every bit of each slice's ``in_valid``, ``in_dest`` and
``in_tgt_credit`` back through buffers to its flop, which must lie in that
slice's own ``top_slice_feed``, and forward to its loads, which must all be
that slice's pins. In the same way, the ``ring_rst_n`` pin of each slice and
of the safety partition must come from a flop that drives no other
partition.

``make reset-path-check`` runs ``flow/checks/reset_paths.py`` on the top's
synthesized netlist. It traces ``rst_n`` and ``ring_rst_n`` forward through
combinational cells and the asynchronous set and reset pins of flops, and
stops at the data and enable pins of flops and clock gates. It fails where
such a path reaches a pin of the sensor or of a partition, a clock pin, or an
output port other than the link and ring outputs that the specification
forces low during reset (Port gating). The sensor samples
``cfg_we`` and ``cfg_data`` on every ``ring_clk`` edge, so an asynchronous
edge there could fall inside its setup and hold window. ``make
reset-path-case`` puts the old gate of ``cfg_we`` by the ring reset back into
a copy of the netlist and expects the check to fail. CI runs both.

``make flow-check-cases`` shows each check failing once on a bad input kept in
``tests/cases/``. It damages copies of the slice as ``make ci-flow`` leaves it
and of the safety partition's power grid stage, and expects each named
failure.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Check
     - Expected failure
   * - ``merged_feed_copy.py``
     - copy check
     - slice 1 fed from slice 0's copy
   * - ``merged_ring_reset.py``
     - copy check
     - every slice's ring reset taken from the safety partition's flop
   * - ``slice_shadow_near_primary.tcl``
     - floorplan check
     - ``copy_spacing``
   * - ``slice_pins_swapped.tcl``
     - floorplan check
     - ``bit_order in_lane``
   * - ``slice_plain_flop.tcl``
     - floorplan check
     - ``scan_flops``
   * - ``slice_overfull.tcl``
     - floorplan check
     - ``utilization`` (3,000 spare buffers, 63.8% against 60%)
   * - ``slice_long_chain.tcl``
     - floorplan check
     - ``scan_length`` (chain 0 joined to chain 1, 1,938 flops)
   * - ``slice_mixed_clock.tcl``
     - floorplan check
     - ``scan_clocks`` (a chain 0 flop on ``ring_clk``)
   * - ``slice_loose_supply.tcl``
     - flow gate
     - ``supply_pins``
   * - ``safety_sram_overlap.tcl``
     - flow gate
     - ``macros``
   * - ``safety_sram_off_edge.tcl``
     - floorplan check
     - ``sram_orientation`` (a pattern SRAM 0.136 um off the core edge, against one M4 track)
   * - ``slice_unmatched.sdc``
     - flow gate
     - ``sdc_objects``
   * - ``slice_unconstrained.sdc``
     - flow gate
     - ``constrained``

Parasitic estimates
===================

The global route stage times and repairs on parasitics that OpenROAD
estimates from the global router's wires, layer by layer, with the RC that
``set_layer_parasitics`` in ``flow/common.tcl`` sets. Every stage before it
keeps the platform's figures (``setRC.tcl``), except the partitions'
clock wires at the clock tree stage. The final stage and sign-off
both extract the routed wires with the platform's OpenRCX rules, and the two
agree to 0.1 ps on every level's worst slack, so the estimate at global
route is the figure to correlate.

With the platform's figures the slice ended its global route 164.7 ps short
of sign-off on the comparator's path. The global router's layers and lengths
hold up on the routed database (nets over 100 um route 1.5% longer than
their guides at the median), but the wires' RC does not. Extraction finds
0.23 to 0.26 fF/um on the slice's crowded M4 and M6, where the platform has
0.19 and 0.18, because three quarters of it is coupling. And the detailed
router changes track on a long M4 run every few um through M3, so a run of
18 ohm/um of metal reads 27 ohm/um with its vias. We therefore fit each
routing layer's resistance and capacitance, level by level, to the
extraction of that level's routed database. ``make layer-rc``
(``flow/checks/layer_rc.py``) fits the total resistance and capacitance of
every net against its guide length on each layer, with a resistance for each
pin, and prints the table that ``flow/common.tcl`` holds. The figures must
be fitted again when a level's routing density changes much (correlation 1).
The top's were fitted again on top route 8, once M7 over the partitions had
its own track count, and M7 rose from 0.128 to 0.192 fF/um (top power 1).
That table is not in the flow yet. It lives in ``flow/common.tcl``, which every
level's stages hash, so taking it in reruns the partitions as well, and it
waits for their next rebuild.

``make correlation-check`` reads each level's ``grt.odb`` with these
figures, estimates its parasitics as the stage does and compares the setup
slack of every endpoint with signoff's full run of the same level
(``timing/func/SS/sta.tsv``). It fails when the worst slack or the mean over
signoff's 100 worst endpoints is more than 20 ps apart, or when an endpoint
of signoff's is not in the database. ``RC=platform`` repeats it with the
platform's figures. ``make correlation-case`` shows it failing on the safety
partition with signoff's slacks read 100 ps worse
(``tests/cases/safety_slack_shifted.py``). It is kept out of
``project-checks``, because it judges the flow's estimate, not the design.

``repair_design`` at global route keeps a 20% margin on slew and
capacitance. With the fitted figures one net in twenty still extracts 9%
(slice) to 22% (top) above its estimated wire capacitance, and the estimate
now finds 804 slew misses on the slice where signoff finds 848 (42 with the
platform's figures).

At the top the fit does not bring the worst slack within 20 ps. Its long
repeater spans run up to 300 um without a branch, and the extraction puts
the whole coupling capacitance of such an unbroken segment on one of its two
nodes. On a 254 um M4 span that node sits behind 4.5 kohm of wire, and the
wire's delay comes out at 316 ps against 210 ps in the estimate, which
spreads the capacitance along the wire. The error grows with the square of
the span (about 0.0015 ps/um2 on M4, against 0.0002 on M7). Spans with few
neighbours err the other way, because their coupling is below the layer's
average, so one figure a layer cannot follow the top net by net. Shorter
spans would shrink the larger of the two errors.

ECO stage
=========

The ECO stage (``flow/eco.tcl``) runs between detailed routing and the final
database at every level. It is where the last timing and electrical misses of
a routed database are repaired, by script, so that a rebuild repeats it
exactly. It reads ``route.odb`` and writes ``eco.odb``, with both corners
loaded (``CORNERS="SS FF"``) and detailed routing at the pinned
``ROUTE_THREADS``.

The routed database is extracted with the platform's rules
(``rcx_patterns.rules``) and the SPEF is read once for each corner. The
extraction runs in a session of its own, because ``extract_parasitics``
drops the router's patches from the database it works on, and the stage
must write that database again. Nets that repair changes fall back on
placement estimates. Repair then runs in four bounded passes:
``repair_design`` for slew and capacitance with 5% margins, a setup repair
with a 5 ps margin and at most 30 iterations, a hold repair with a 5 ps
margin and at most 5% more buffers that may use the HB delay cells away from
input ports, and a hold repair with plain buffers that keeps 10 ps of setup
beside each one. The setup pass stopped at -5.7 ps after 10 iterations on
slice route 5's routed database and reached +0.6 ps after 30 (slice ECO 1).
The plain-buffer pass is there because repair skips an endpoint whose setup
slack is below the delay of the cell it picked, and with the HB cells open
it picks a long one. In safety route 7 the stage's single pass buffered none
of the 21 compare and route-error inputs that needed it (run record *Safety
routes 8 and 9*).

The setup pass keeps every buffer (``-skip_buffer_removal``). On safety
route 9's routed database it took one out of a compare input's path, which
undoes a hold fix there, and the incremental global route then stopped with
GRT-0703.

Only new cells and cells that grew are legalized, within 10 um along the
rows and 2 um across them where that succeeds and without a limit where it
fails, as in the global route stage's last legalization. A hold buffer that
the unlimited legalization moves more than 10 um is then taken out again,
and its endpoint keeps its hold miss. On safety route 9's routed database
the plain pass's 11 buffers at the compare inputs moved up to 28.3 um and
took setup to -157.6 ps after the stage's route. With all 11 taken out,
setup ended at +5.6 ps and hold at -8.5 ps at FF, as before the stage. Every other cell,
including a cell swapped to another threshold voltage of the same width, is
set ``LOCKED`` around ``detailed_placement`` and gets its own status back
after it. The wires of every net that gained or lost a pin, or that touches a new,
moved or resized cell, are destroyed, and so are those of any net on which
the routing stage left a marker (``route_drc.rpt``). An incremental global
route gives those nets new guides, and detailed routing takes them up again,
capped at 10 rounds. The router keeps the other nets as they are. The
incremental global route may end with congestion, which it reports: in
safety route 8 a net taken up again for a router marker at an SRAM pin found
no free guide beside the M5 obstruction there and stopped the stage with
GRT-0116, while the detailed router resolves such a spot on its own.

Before that route, the clock nets that are not routed again lose the
non-default rule that the tree stage gave them. Read back from the database,
their tapered pin wires are held to the rule's doubled spacing, and a fresh
router session finds about 100 M1 and M2 markers at the clock buffers of a
database that the routing stage had left with two. That is where the 184 and
235 markers after the first round of the trials below came from. In safety
route 5 the repair rounds over those markers reached a tile whose edge lay on
the 1 um M2 scan enable pin of ``test_lane[27]``'s flop, 3 nm short of the
pin's access point, and the router stopped with ``DRT-1231`` (safety
physical 1).

The log (``build/<level>/eco.log``) lists the cells added (by master),
resized, removed and moved, the number of nets routed again, and the slack
and slew and capacitance misses at each corner before and after. The figures
after come from a second extraction of the new routing, made once
``eco.odb`` is written. When nothing needs repair and no marker is left, the
routed database is written unchanged and the log says so.

On the safety partition's routed database of safety route 2, the stage
found the four slew misses that sign-off had reported (worst 0.344 ns at
``_11137_/A`` against 0.32 ns) and a 0.8 ps setup miss. It added two buffers
on the one net behind the four pins and swapped one cell's threshold
voltage, with no hold repair, and legalization moved only the two new cells.
Its detailed route of the six changed nets reported 184 markers after the
first round and 108 after the second, and that trial was stopped.

On the third rebuild of safety route 3 the stage ran to the end. It added
four buffers for six slew misses and routed seven nets again, and the router
came down from 235 markers after its first round to the one V5 marker that
the routing stage had left (235, 106, 109, 21, 15, 11, 11, 1, 1, 1, 1), in
40 minutes at four threads. Every round reads every tile again, so the
stage's routing costs about two thirds of a full detailed route, however few
nets changed. That must be planned for on the slice and the top.

``make ... ECO=0`` takes the final stage straight from ``route.odb`` and
leaves the ECO stage out, and ``ECO_sxb_slice=0`` does so for one level. The final stamp records
the setting, so a build with another setting runs the ECO stage and the final stage again. It
serves a first pass through GDS and sign-off where the ECO stage would not fit in the time at
hand, and the record of such a run says so. Every level's final database comes from its ECO
stage. The top's routed setup read about 40 ps below its global route's in top route 11 (+11.6
ps at global route, -27.4 ps routed), so the top takes the stage as well; at the top the stage
estimates the nets that repair changes with the top's own layer table.

At the top, the stage keeps the feedthrough's spans and repeaters and the sensor's pin lanes out
of repair (``set_dont_touch`` on 617 nets and the 288 repeaters). A span runs about 160 um over
the partitions from its repeater in the middle band, no row lies between its ends, and repair
could only put a buffer beside the repeater. The top took the global route stage's 20% slew and
capacitance margin in top route 14: repair found 174 nets, added 181 buffers, 69 of them on the
feedthrough's nets, whose new nets found no free M7 track in the feedthrough band, and the routed
result had 74 slew misses where the routed database had 27. With the spans kept and a 5% margin
on extraction, as at the partitions, the stage added 23 cells, routed 55 nets again with no
marker left, and left the routed database's 16 hardest misses as they were (top route 15).

Repair does not mend a slew miss whose cause is the routed wire. It sees the extracted figure
first, buffers the net beside its driver, and judges the new net on placement (Steiner) wires;
a route that detours stays. With OpenROAD's detailed-routing parasitic source
(``est::set_parasitics_src detailed_routing``) in place of the placement estimate, the top's
repair stopped with RSZ-0074 (no global route tree for a net) in a trial.

The top takes a second pass (``ECO_PASSES_sxb_top``), as the slice does: after its first pass's
route in top route 15, the flow read +1.3 ps of hold at FF and sign-off -1.2 ps at one input
port's path, inside the stage's 5 ps hold margin. The second pass added one hold buffer and
routed two nets (+11.9 ps at FF).
On the slice the stage's route took 18 minutes at eight threads (slice ECO 1).

Repair leaves clock nets alone, so a clock pin over the slew limit on the routed extraction stays
there through both passes. The top therefore takes a clock ECO stage (``flow/sxb_top/eco_clock.tcl``,
``ECO_CLOCK_sxb_top``, writing ``eco_clock.odb``) on its last pass's database, ahead of the final
stage. On a fresh extraction it finds every input pin of a clock net whose slew at SS is over the
limit that sign-off reads (0.32 ns), puts a repeater of the trunk's size (BUFx24) in front of each,
on the row site nearest the midpoint between the net's driver and the pin, legalizes the
repeaters alone with every other cell locked, and routes the two changed nets of each in the ECO
stage's detailed route (``flow/eco_route.tcl``). The pin's partition or tap then gets its clock one
buffer later on a shorter wire; the stage prints the slack and slew misses on the new extraction.
In release run 2 the ring clock's root net, which runs from the south strip to slice 0's pin driver
at the north edge, ended at 323.8 ps at that driver after both passes; the stage's one repeater
took the miss away (no slew miss left, setup +13.5 ps at SS and hold +10.3 ps at FF on the flow's
own extraction), in 1,321 s, 1,239 s of it the detailed route. The pins are picked with no margin:
at 5% the sensor's and slice 1's ring clock drivers (308.4 and 305.7 ps) would have been taken
too, moving the sensor's configuration clock later against its 80 ps hold.

At the top, ``flow/sxb_top/names.tcl`` renames, before the final stage, each net that shares its
name with an instance: the clock-tree hook's ``insert_buffer -buffer_name X -net_name X`` gives a
buffer and its output net the same name, and a Verilog netlist cannot declare both (123 nets in
top route 5). The top's GDS stream reads each partition's ``final.gds`` with its own via cells
renamed after the partition, keeps the kit's cells and the SRAM and sensor black boxes by name,
and puts the partition's cell in place of the DEF's empty one; the top's GDS stamp counts the
partitions' files. The SRAMs stay empty at every level. Sign-off draws a black box's LEF pins
only where the database places it, so at the top the SRAMs nested in the safety partition are
judged empty, and the SRAM grids' 0.096 um tall via pads on M4 stand alone there (1,546 M4.W.3
markers in top route 8, see the pending row). A GDS stream carries the time it was written, so streaming a partition again
gives a file that its earlier sign-off runs have not judged.

The routing thread count is pinned for each level in the same way. The
slice routes at ``ROUTE_THREADS=8`` and the safety partition at
``ROUTE_THREADS_sxb_safety=4``, so one make run can build the top from both
without routing either again.

Project checks
==============

The signoff command judges each level on its own. What it does not measure
is covered by nine scripts of our own in ``flow/checks/``, run from
``flow/checks.mk``. Each prints one ``PASS`` or ``FAIL`` line per rule and
exits non-zero on any miss. A missing file, an unreadable report, an empty
result or a crash is a failure, never a pass.

The full targets read signoff's whole runs of the three levels
(``build/signoff/<level>.full``: ``layout/final.v``,
``parasitics/<corner>.spef`` and, at the top, ``ir/<net>.voltage.csv``) and
the flow's databases. Until those runs exist, each check has a dry target
that reads what the flow has built so far (synthesized netlists, placed
databases) and says so in its output. ``make project-checks`` runs the full
targets and ``make project-checks-dry`` the dry ones.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Target
     - Script
     - Rule
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - Setup and hold slack of the flat design are not negative, and every
       partition port meets its written budget, in each mode and corner
   * - ``flat-trace``
     - ``flat_timing.tcl``
     - Reports the worst setup and hold path through each pin named in
       ``TRACE_PINS``, in place of the budget lines; fails on a name that is
       no pin and on a pin that no timed path crosses
   * - ``reset-x-check``
     - ``reset_x_check.py``
     - No control output of ``sxb_top`` is unknown after reset
   * - ``utilization-check``
     - ``utilization.tcl``
     - Each partition is within 1 point below and 8 points above the
       specification's utilization
   * - ``slvt-check``
     - ``slvt_share.py``
     - SLVT cells are at most 25% of each level's cells
   * - ``sensor-supply-check``
     - ``sensor_supply.py``
     - VDDS drop plus VSS rise at the sensor's pins is at most 1% of its
       supply
   * - ``keepout-check``
     - ``sensor_keepout.tcl``
     - No standard cell in the sensor's 4 um halo, and no signal metal
       below M7 over the sensor and its halo
   * - ``feedthrough-check``
     - ``feedthrough_check.py``
     - ``npu_rd_in[b]`` reaches ``npu_rd_out[b]`` through exactly two flops
       on ``clk``, for each of the 288 bits
   * - ``sensor-interface-check``
     - ``sensor_interface.tcl``
     - The sensor's configuration pins meet the setup (300 ps) and hold
       (80 ps) of its Liberty on ``ring_clk`` at SS and FF, and its readings
       and toggle, launched 600 ps after ``sns_clk``, are captured in time
   * - ``scan-shift-check``
     - ``scan_shift.py``
     - Every chain of each level shifts through its final database with the
       length, first and last flop of its chain list
   * - ``sram-pin-drc``
     - ``sram_pin_drc.py``
     - The kit deck's M4.W.3 finds no marker over the SRAMs nested in the
       top's GDS once their LEF supply pins are drawn into a copy, the
       project's stand-in for the one rule that sign-off cannot judge there

Flat timing
-----------

The top is linked with its partitions as netlists, so each of the four slice
placements and the safety partition is timed with its own parasitics (the
partition's SPEF is read once per instance with ``read_spef -path``). The
SRAMs and the sensor are timed by their Liberty. Each session loads one mode
(``func`` or ``shift``, from the top's SDC of that mode) and one corner (SS
or FF), because several corners in one session mix their clock latencies.
The SRAM views are typical only, so they carry the same 10% derate as in the
safety partition's own SDC. In the shift mode the clock gates' test enable
is held at 1, and OpenSTA then passes no rising edge through the kit's ICG
cell, so the session reads a run-time copy of the sequential Liberty without
the condition on that arc, as signoff does.

The top's SDC counts its port delays from the register nearest the mean
clock arrival over every register of the netlist it is read on. In the flat
design that mean would take in the partitions' registers, and the reference
would be a slice register, 9.5 ps later at SS than the top register that the
top's own sign-off takes (release run 2). The full run therefore reads the
top's hand-off SDC of each mode and corner (``make handoff``), in which every
reference is the register that the top alone takes at that corner. The dry
run, which has no final database, reads the top's SDC.

Each partition's SDC states its port budgets against the mean clock arrival
at its own registers. The check takes the same reference in the flat design,
the mean latency of the partition's registers for each clock, and measures
the top's share of each port:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Top's share (late)
     - Top's share (early)
   * - input
     - latest arrival at the partition's first pins
     - earliest arrival at the top's driver
   * - output
     - period less setup uncertainty, less the required time at the
       partition's driver for paths that leave it
     - hold requirement at the top's first pins, less the hold
       uncertainty

All times count from the launching edge and the partition's mean clock
arrival. The late share must not exceed the budget's maximum and the early
share must not go below its minimum. Each figure is taken on the side of the
boundary that makes it pessimistic, so the partition's own wire from its pin
counts against the top. The budgets are read from the partitions' sign-off
configurations (the table under Constraints), so the check and the
partitions' own runs cannot drift apart.

The top's sign-off configuration lists the partitions' timing views, and a
session that read them linked each partition as one Liberty cell. No register
of the partition was then found, and the reference fell to zero without a
word. The check therefore reads no partition view, and fails when a
partition is linked as a leaf cell or when a clock that enters it reaches
none of its registers. SRAMs are left out of the mean, as signoff leaves out
blocks, and pins held by case analysis are taken as constant. ``budgets.tsv`` in
each session's folder lists every port.

Note that the top's SDC places its own port delays against the mean arrival
of every register of the flat design, which is a little different from the
top's own run with the partitions as abstracts.

Signoff writes a flat layout's SPEF with a bar as divider, because a slash
is part of an instance name there. OpenSTA finds such names under a Verilog
netlist only with the slash as divider, so a file with a bar is read from a
run-time copy whose header names the slash. Every driver of a loaded net
must carry parasitics.

Reset and unknown outputs
-------------------------

A testbench is written from the top's ports and the clocks and resets of
``designs/sxb_top.json``. It holds every input low, resets both domains for
16 ring cycles, releases them together and samples every control output at
each falling clock edge for 80 ring cycles (527 samples). Control outputs
are every output but beat data (``tgt<j>_data``, ``_hdr``, ``_ecc``), the
feedthrough and ``scan_out``. Icarus runs it four-state on the gate
netlists of all three levels with the kit's cell models, or on the RTL. The
gate run is the stronger one, because RTL hides unknowns behind ``if``
statements. The kit ships models for RVT only, so run-time copies are
renamed for LVT and SLVT.

Utilization and SLVT share
--------------------------

Utilization is the standard-cell area over the core less the macros with
their halos and the hard placement blockages. Taps, fillers and decaps are
not counted. The outline is sized at the specification's figure over the
synthesized cells, and placement, the clock tree and repair add port, clock
and hold buffers, so up to 8 points above the figure are accepted. The SLVT
share counts every standard cell but taps, fillers and decaps, from a
database or a netlist, and gives the area share beside it.

Sensor supply and keep-out
--------------------------

The sensor's limit counts the VDDS drop and the VSS rise at its pins
together, against the VDDS voltage of the sensor's typical view. The check
reads the sensor's row in signoff's voltage files of both nets. Before the
top is signed off, the dry target runs OpenROAD's ``analyze_power_grid`` on
the top's database at the typical corner with the sensor at 0.5 mW. That
database has no VDDS pin yet, so a pin is taken on the M8 straps over the
sensor, and M8 and M9 take M7's resistance because the platform gives them
none. The partitions' timing views carry no power, so their current through
the shared VSS is missing from the dry figure.

The keep-out check reads the sensor by its master, ``vt_monitor``. A
placed database has no wires, so the dry target reads its cells only and
reports the routing rule as not checked.

Feedthrough
-----------

The top's netlist is flattened in Yosys with the kit's pin directions. From
each ``npu_rd_in[b]`` the check follows the net through buffers and
inverters to exactly one flop data pin, from that flop's output to exactly
one more, and from there to the output pin, which must be
``npu_rd_out[b]``. Anything else on the way fails, as does an inversion end
to end or a flop whose clock does not come from ``clk`` through buffers.
Scan-in pins on a flop's output are allowed, because the chains pass
through these flops.

Dry runs
--------

No whole sign-off run exists yet, so only the dry targets have run. They read
the synthesized netlists of the three levels (the top's from an earlier RTL
than the partitions'), the placed databases and our own drop analysis of the
placed top. The hold figures of the flat run are on ideal clocks with no wire
and no hold repair, so they say little about the final design.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Check
     - Input
     - Result
   * - flat timing, setup
     - synthesized netlists
     - met in every mode and corner, worst +5.3 ps (``func``, SS)
   * - flat timing, hold
     - synthesized netlists
     - -20.6 ps at SS (1,651 endpoints), -50.9 ps at FF (2,013), in both
       modes
   * - port budgets, late side
     - synthesized netlists
     - met on every partition. Worst slice input ``rst_n``, 237.6 of 328 ps
       at SS. Safety ``fault_alarm`` 515 of 665 ps
   * - port budgets, early side
     - synthesized netlists
     - inputs met. Outputs that meet a top or partition register with
       nothing between miss by that register's hold time (12 to 14 ps at
       SS, 8 to 9 ps at FF)
   * - reset X check
     - RTL, synthesized netlists
     - all 19 control outputs known in all 527 samples, in both
   * - utilization
     - placed databases
     - slice 53.3%, safety 54.6%
   * - SLVT share
     - synthesized netlists
     - top 3.6%, slice 11.3%, safety 5.0% of the cells (2.4%, 8.2% and
       3.7% of the area)
   * - SLVT share
     - placed databases
     - top 2.4%, slice 11.1%, safety 4.6% of the cells
   * - sensor supply
     - placed top, own analysis
     - 0.368 mV VDDS drop and 0.187 mV VSS rise, 0.079% of 0.7 V, without
       the partitions' current
   * - sensor keep-out
     - placed top
     - no cell of 19,043 in the halo. Routing not checked
   * - feedthrough
     - synthesized top
     - 288 bits through 576 flops, order and polarity kept

The early side of the output budgets shows a limit of the written budgets.
A partition output that goes straight to a register leaves the top only
that register's hold time to cover, since the budget's minimum is zero,
while the partition's own clock-to-output, which is far larger, is not
counted. Such a path can pass flat hold and still miss its budget. A session
of the dry flat run takes about a minute. With parasitics estimated on the
placed databases (no clock tree) a session took 9.5 minutes, most of it in
propagating the unbuffered clock nets.

Bad inputs
----------

``make own-check-cases`` shows each check failing on a bad input kept in
``tests/cases/``. The inputs are damaged copies of what the flow has built,
which the target does not rebuild.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Case
     - Check
     - Expected failure
   * - ``slice1_slow_feed.py``
     - flat timing
     - ``budget u_slice1 in setup``, the other slices clean
   * - ``slice_clock_cut.py``
     - flat timing
     - ``reference u_slice0``
   * - ``top_unreset_credit.tcl``
     - reset X check
     - ``ini0_credit`` unknown after reset
   * - ``safety_blocked_core.tcl``
     - utilization
     - ``utilization`` over the bound
   * - ``safety_slvt_heavy.py``
     - SLVT share
     - ``slvt_share`` over 25%
   * - ``sensor_vss_rise.py``
     - sensor supply
     - ``sensor_supply``, review case P7
   * - ``top_cell_in_sensor_halo.tcl``
     - keep-out
     - ``sensor_cells``
   * - ``top_wire_over_sensor.tcl``
     - keep-out
     - ``sensor_routing``
   * - ``top_feedthrough_swapped.py``
     - feedthrough
     - ``bit_order``
   * - ``top_feedthrough_bypass.tcl``
     - feedthrough
     - ``stages``
   * - ``sensor_late_readings.py``
     - sensor interface
     - ``readings capture`` at SS

Hand-off views
==============

``make handoff`` collects what an integrator takes from each level into
``build/handoff/<level>/``: the GDS, the abstract LEF, Liberty at SS, TT and
FF, the final netlist, the SPEF and an SDC for each mode. The Liberty comes
from ``flow/abstract.tcl``, one OpenROAD session a corner, because with
several corners loaded the fast view gets the slow clock-to-output. The kit's
extraction rules have one corner, so the three SPEF files of a level hold the
same parasitics, as in sign-off. The flow's SDC sources a file of the
sign-off installation, so the hand-off SDC is written by ``write_sdc`` from
the final database (``flow/handoff_sdc.tcl``) and stands alone. The sensor's
LEF, Liberty and model are copied from ``views/``. Nothing of it is
committed, and the integration notes describe how to use it.

Open points
===========

* The slice places at -29.4 ps and ends the clock tree at -43.1 ps (slice
  route 3), but the comparator's reduction along the band reaches -105.2 ps
  at global route and -270.0 ps at sign-off on the routed and extracted
  slice, where the ECO stage has not run yet. The safety partition meets
  timing at sign-off (+48.7 ps, safety route 3).
* With the fitted layer RC the slice's and the safety partition's
  global-route estimates come within 6 and 3 ps of sign-off's worst slack,
  but the top's stays 53 ps pessimistic, with single endpoints 60 to 80 ps
  off either way on its long repeater spans (correlation 1). The new figures
  have not run through the flow yet.
* The slice's detailed route ends clean, but it takes 4.1 hours at eight
  threads, and the ECO stage's detailed route reads the whole partition
  again in every round, which costs about as much again on the slice (40
  minutes for the safety partition at four threads). The top's first round
  went at about 100 minutes at four threads (top route 1).
* The safety partition ends with one V5 marker (safety route 3).
* At the top, setup at the end of the global route stage is -154.7 ps at
  SS on the feedthrough's stage 1 to stage 2 and on the safety partition's
  test beats to the feeds of slices 0 and 1, and hold at FF -24.2 ps, after
  2,327 hold buffers; before repair the global-route parasitics put hold at
  -196.1 ps, so the trunk balanced at the clock-tree stage is off on them
  (top route 5). Routed and extracted, setup is -133.8 ps at SS on the test
  beats and hold -34.8 ps at FF on the initiator inputs: the top's register
  groups are clocked up to 126 ps after their mean, and the partitions' pins
  late against them, on routed wires. A trunk shared by the partitions and
  the groups, or a balance on routed parasitics, is the way on; a balance in
  the global-route stage stopped at its first edit (EST-0104, top route 5).
* The top's detailed route ends at the stage's cap of 20 rounds with 118
  markers, most at the safety partition's north-east corner and at the
  sensor's west edge, in 3.95 hours at twelve threads (top route 5).
* The top's static drop misses its 1.5%: VDD 1.86%, VSS 2.33% at clock
  buffers in the east column (top route 5; 4.99% and 4.67% in top route 1
  with stand-in views).
* The slices' ``test_mode`` pins and the sensor's outputs are over the slew
  and capacitance limits at the top: repair leaves a net under case analysis
  alone, and the sensor's pins drive their long nets unbuffered.
* The via spacing of the grids above M6 is set by ``-cut_pitch``; the top's
  DRC in its full sign-off run reads it (top route 5).
* The sensor's views carry the same figures at every corner, so the top
  derates it by 10%.
* The safety partition is 133.650 um wide instead of the full width, because
  it has about 7,000 cells, not the 19,000 first estimated.
* ``make ci-flow`` places the slice by wirelength in ``build/sxb_slice``, so
  after it ``make place-sxb_slice`` rebuilds the timing-driven placement.
