Top route 9: the sensor's pins buffered west of its halo, wider lanes, M7 off the partitions' side edges
========================================================================================================

Top route 8 left 158 router markers, 150 of them at the sensor's pins and 8
V6 and M6 shorts at two partition edges. This run finds the causes in the
top's floorplan and tree scripts, fixes them there, and builds the top again
from its floorplan on the same partition views (slice route 5 and safety
route 7), through global and detailed routing::

   make grt-sxb_top THREADS=4 -o build/sxb_slice/final.odb -o build/sxb_safety/final.odb \
     -o build/sxb_slice/abstract/sxb_slice.lef -o build/sxb_safety/abstract/sxb_safety.lef
   make build/sxb_top/route.odb THREADS=4 ROUTE_THREADS_sxb_top=6 -o build/sxb_top/grt.odb \
     -o build/sxb_slice/final.odb -o build/sxb_safety/final.odb \
     -o build/sxb_slice/abstract/sxb_slice.lef -o build/sxb_safety/abstract/sxb_safety.lef

The ``-o`` options keep the partitions' files, whose stamps hold older
hashes of ``flow/common.tcl`` and other scripts that every level reads. The
top ran on this branch at commit ea88057, which includes everything that
landed after top route 8 (grid, hold repair and global route changes). Only
a comment of the floorplan script has changed since. The detailed route ran
at six threads, where top route 8's ran at twelve.

Causes
------

The 18 data inputs (``cfg_we``, ``cfg_data`` and ``rd_ack``) had no buffer
near the sensor. Their registers stand by the ring
node in the south strip, about 170 um away. Repair split each net twice, and
legalization took the second buffer to the channel above the safety
partition (y 54.5 to 55.9 um), the last rows before slices 3 and 2, since
the channels between stacked slices hold no rows. The last span then ran 116 um up on M7 and came down to
its pin where the pin is, inside the halo, through the closed M5 and M6::

   cfg_data[8]: <- wire9981 (BUFx12f 116.59,54.54) <- wire9982 (BUFx12f 137.65,5.67)
                <- hold14580 <- ... sensor_cfg_data[8]$_SDFFE_PN0P_ (137.43,2.16)

``ring_clk`` and ``sns_clk`` had the same fault from the tree stage. The
ring clock's pin driver went to the nearest row site, south of the halo
(139.05, 166.32 um), and the sensor clock's last repeater stood east of the
sensor.

The outputs' buffers already stood west of the halo, and their markers were
M4 spacing to the lanes' edges, 36 nm wide::

   violation type: Metal Spacing
        srcs: obstruction: ... net:net10957
        bbox = (128.9480, 176.0760) - (129.9710, 176.1120) on Layer M4

The technology LEF sets ``USEMINSPACING OBS OFF``, so the router spaces a
wire from a blockage by the blockage's drawn width, and M4's spacing table
(``SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.024 WIDTH 0.025 0.072``)
asks 72 nm beside any shape wider than 25 nm. The lanes left 24 nm of layer
spacing plus half a wire, 36 nm, on either side of the wire.

The eight shorts at slice 0's west pins (x 10 um) and the safety partition's
east edge (x 211.8 um) came from vertical M7 wires over the partition's edge
that dropped a via onto the partition's own M6 VSS strap. A global-route
gcell is 0.57 um wide, and the one at each of these edges straddled it, so
its M7 guide held tracks over the partition as well as beside it. Nine gcells
of top route 8's guides had an M7 and an M6 guide of one net at a partition
side edge.

Fix
---

The floorplan now gives each of the 18 data inputs a BUFx4f just west of the
halo, level with its pin, like the 21 outputs. The placement hook keeps those
39 buffers fixed and marks them and their lane nets dont-touch, so no later
stage moves, removes or buffers them. The tree stage puts the ``ring_clk``
pin driver and a new last ``sns_clk`` buffer 3 um west of the halo at their
pins' height. Each M4 lane is now the pin's 24 nm with 72 nm on either side
(168 nm, read from the spacing table by the floorplan), which also keeps the
end-of-line windows (40 nm to the side) and the 24.25 nm keep-out clear of
the lane's edges. M7 is blocked 1 um inside every partition's west and east
edges. The wide-metal spacing then keeps the nearest open track 88 nm outside
the edge, so a via there stays at least 61 nm from the partition's M6.

The tree stage also repairs hold from the top's input ports with the delay
cells again, as in top route 8. The flow that landed after top route 8 leaves
those paths to global route, and after the tree 1,618 of them missed hold by
up to 109 ps (the boundary registers' clocks arrive about 100 ps after the
register that the port delays count from). The global route stage's
plain-buffer pass was still in its first iteration over them after 25
minutes and was stopped. With the delay cells the tree stage took 2,103 hold
buffers (3,522 in top route 8) and ended at +17.5 ps of hold at SS and +14.0
ps at FF.

We also tried closing M7 over the halo's west strip, so that no net could
come down to a lane from above. The global route was still negotiating after
51 extra rounds and was stopped, as the same trial in top global route 2 had
been, so that change is not in.

Global route
------------

The stage converged after 12 extra rounds on 421,898 um of wire and ended in
551 s with setup and hold met at both corners::

   M7             2800494        291187           10.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 421898 um
   setup and hold at SS
   clk                                     9.9     (setup)
   clk                                    14.4     (hold)
   setup and hold at FF
   clk                                    10.5     (hold)

Before its repair the configuration hold was 34.0 ps short at ``cfg_we``,
and repair put 15 hold buffers upstream of the pin buffers. On the stage's
database and global-route parasitics, the configuration pins keep +214.7 ps
of hold at SS and +16.6 ps at FF beyond the sensor's 80 ps, and at least
3.9 ns of setup beyond its 300 ps. These figures come from a session of our
own, not from the sensor interface check, which reads the final netlist and
its extraction.

In the guides no sensor net comes down inside the halo any more, but 10
other nets still do. Fourteen M5 and fourteen M6 guides lie wholly inside it
(25 and 25 in top route 8, on 21 of the sensor's nets). Eight of the 10 are
wire-buffer nets that cross the middle band from the rows under the halo
(x 132 to 153 um) to the north-west (x 86 to 94 um), which drop from M7 into
a lane's gcell and leave the halo west along it. The others are one
feedthrough bit and the ring-side net of ``sensor_in_4``. The global router
counts three M4 tracks in each wider lane, where the detailed router can use
one, and charges nothing for a via through a closed layer. No gcell at a
partition side edge now holds an M7 and an M6 guide of one net except two
clock rib nets at the slices' east edge, where the gcell has open M7 tracks
outside the slice.

Detailed route
--------------

The detailed route was still running when this record was written, in its
seventh of 20 rounds, so it has no ``route_drc.rpt`` and no markers by place
yet. Its rounds so far left (top route 8's same rounds beside them)::

   this run     4769  906  622   98   82   81
   top route 8  4579  934  674  192  176  169

The first two rounds took 26 and 28 minutes at six threads. From the fourth
round on, with under 100 markers, the router works only on the tiles that
hold them, and those rounds ran about 10 minutes each on about one core, so
the remaining rounds will take another two hours or more. After the sixth
round the markers were, by type and layer::

   Viol/Layer          M2     M3     M4     M5     M6
   EOL                  0      0      2      0      2
   Metal Spacing        1      1     14      0      2
   Short                2      0      8     20     22
   eolKeepOut           0      1      6      0      0

and in top route 8 after the same round::

   Viol/Layer          M4     M5     M6     V6     M7
   CutSpcTbl            0      0      0      3      0
   EOL                  0      0      1      0      0
   Metal Spacing       80      0      4      0      0
   Short                5     29     41      0      3
   eolKeepOut           0      0      3      0      0

M4 spacing fell from 80 to 14 and the V6 and M7 markers are gone. The M5 and
M6 shorts fell from 70 to 42. We expect them to lie mostly at the 10 nets
whose guides still come down inside the halo, but without the report that is
not shown.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Top route 8
     - Top route 9
   * - hold buffers at the tree stage
     - 3,522
     - 2,103
   * - global route rounds, wire
     - 13, 409,250 um
     - 12, 421,898 um
   * - setup, hold at SS, hold at FF (end of global route)
     - +20.0, +13.5, +10.0 ps
     - +9.9, +14.4, +10.5 ps
   * - M5 and M6 guides inside the halo (nets)
     - 25 and 25 (21, all the sensor's)
     - 14 and 14 (10, one the sensor's)
   * - partition side-edge gcells with M7 and M6 of one net
     - 9
     - 2
   * - detailed route markers after six rounds (M4 spacing, M5 and M6 shorts, V6 and M7)
     - 169 (80, 70, 6)
     - 81 (14, 42, 0)
   * - detailed route markers at the end (at the sensor, elsewhere)
     - 158 (150, 8)
     - not known, the route was still running

Not checked
-----------

The detailed route did not finish before this record, so its markers by
place, the keep-out check on a routed database and the sensor interface
check on an extracted netlist were not run. The configuration timing above
comes from global-route parasitics in a session of our own. No final stage,
sign-off, DRC, LVS or drop analysis ran on this build.

Ten nets still come down inside the halo in the guides. A global-route
region adjustment on M4 over the halo's west strip, leaving one track a
lane, in the top's global-route hook would take the lanes from the foreign
nets. It was not run, and closing M7 over the strip did not converge.

The nearest M7 track outside a partition edge can still put a via 61 nm
from the partition's M6 at the safety partition's east edge, 11 nm short of
M6's spacing. Starting the strips 11 nm outside the edge would close that.
It was found after the route had started and is not in.

The top's tree stage now repairs input-port hold with delay cells, unlike
the partitions' stages, and the input ports' setup after detailed routing
was not measured. Two
builds from the same scripts gave 421,413 and 421,898 um at global route, so
the flow does not repeat to the digit between sessions.
