Slice placement 5: the new M5 grid, scan chains by clock leaf and ring_clk leaves
=================================================================================

Two changes of the slice went through placement, the tree and global route
together. The M5 straps are spaced from the core width (51 pairs at 5.360
um), so that the last pair reaches the east edge, where slice route 5 dropped
0.535% on VSS. And the tree stage orders every scan chain leaf by leaf,
because most of slice route 5's hold buffers sat on scan hops between entry
registers under different clock gates. Both builds ran ``make grt-sxb_slice
THREADS=4`` from the grid on. The second build adds leaves of its own for
the far ``ring_clk`` registers and the hold repair of main, in which the HB
delay cells stay off paths from input ports and those paths wait for global
route.

Hold buffers and area
---------------------

Visiting each chain leaf by leaf left 966 hops between clock leaves of
6,767. The hops got longer, 38.6 mm of SI wire against 21.9 mm, because each
chain now crosses its leaves in turn::

   scan order: 12 chains, 6767 hops between clock leaves before and 966 after, 21910 um of hops before and 38575 after, 2 idle buffers removed

The tree stage's hold buffers fell from 5,116 in slice route 5 to 867 in the
first build. In the second build the tree stage leaves the paths from input
ports to global route, so it took 704 and ended hold at -25.2 ps at FF on
the ``cfg_rt_addr`` and ``cfg_rt_data`` inputs. Global route then brought
hold to +10.0 ps with 1,157 hold buffers in all, against 5,270 in slice
route 5. The design area at global route is 8,344 um² (62%).

Setup at global route
---------------------

The first build ended global route at -78.4 ps (TNS -9.08 ns), against
-64.7 ps (TNS -5.97 ns) in slice route 5. The worst path runs from the
primary's route table to ``slot_target[1]``, and its capture leaf arrives
69 ps before the launching one::

   25   19.0   34.2   67.2  389.9 ^ clkbuf_leaf_50_clk_regs/Y (BUFx12f_ASAP7_75t_R)
                 34.9    2.8  392.6 ^ u_primary/u_route_table.g_group[6].u_group/entry[13]$_DFF_P_/CLK
   ...
   17   20.4   35.8   44.9 1255.6 ^ clkbuf_leaf_105_clk_regs/Y (BUFx12f_ASAP7_75t_R)
                 39.0    5.4 1261.0 ^ u_primary/slot_target[1]$_DFFE_PP_/CLK
                            -78.4   slack (VIOLATED)

The loss comes with the new placement as far as we could measure it. The
placement stage on the new grid (second build), with ideal clocks and before
any tree work, already ends at -15.0 ps (TNS -0.50 ns), where slice route 5's placement met
setup. The new tree script on slice route 5's own placement gave -14.1 ps
(TNS -0.32 ns) at the tree stage, against -13.7 ps (TNS -0.26 ns) with the
old script. The chain order changes only SI connections, and the leaves of
the worst path come from the builder's tree on the new placement. Slice route
5 had the same pattern, with the capture leaf 49 ps before the launching one
on its worst path after its ECO stage. The global route of slice route 5's
placement with the new tree stopped while the router was reading the design
and was not run again, so the split at global route is not measured. We left
the chain order as it is.

The second build ends global route at -71.6 ps (TNS -8.47 ns), on the same
family of paths, with the capture leaf 78 ps before the launching one::

   39.5    5.1  389.7 ^ u_primary/u_route_table.g_group[5].u_group/entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   26.4    1.0 1248.9 ^ u_primary/slot_lane[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                -71.6   slack (VIOLATED)

``ring_clk`` slew
-----------------

In the first build the clock slew at the ``ring_clk`` registers rose from
48.4 ps in slice route 5 to 82.8 ps at the tree stage and 114.9 ps at global
route (SS). With the new placement the ring's output registers moved east
along the south edge toward their pins (x 91 to 143 um), while the ring node's
registers stayed near x 20 um. The builder's H-tree for the 86 sinks put its
root at x 73.5 um and hung the eastern registers on two leaves at x 61 um,
up to 86 um away::

   clknet_3_6_0_ring_clk  drv clkbuf_3_6_0_ring_clk  at 61.0,21.9 loads 9  maxdist 85.9
   clknet_3_7_0_ring_clk  drv clkbuf_3_7_0_ring_clk  at 61.4,22.9 loads 11 maxdist 84.3

On slice route 5's placement the farthest ring register lay 47 um from its
leaf, and the tree stage read 41.9 ps.

The slice's tree script now moves every ``ring_clk`` register that lies more
than 20 um from its leaf buffer to a new leaf buffer at the centre of its
group, with groups no wider than 30 um. The new leaves hang on one new branch
buffer on the root net, so they stay three buffers deep. In the second build
11 registers went to two new leaves, and the slew at the ``ring_clk``
registers read 22.6 ps at the tree stage and 32.7 ps at global route (SS),
with a register spread of 8.8 ps::

   ring_clk leaves: 11 registers moved to 2 new leaf buffers
   ring_clk  ring_node  86  201.5  206.9  210.3  98.6  102.5  105.4  32.7
   ring_clk  insertion 210.3 ps late, register spread 8.8 ps late and 6.8 ps early

Figures
-------

From ``build/sxb_slice/cts.log`` and ``grt.log``. Slice route 5's figures are
those of its record. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice route 5
     - First build
     - Second build
   * - placement, setup (ideal clocks)
     - met
     - log overwritten
     - -15.0 ps, -0.50 ns
   * - tree stage, setup
     - -13.7 ps, -0.26 ns
     - -18.7 ps, -0.85 ns
     - -18.6 ps, -0.85 ns
   * - tree stage, hold
     - met
     - +4.2 ps
     - -25.2 ps (input ports, left to global route)
   * - tree stage, hold buffers
     - 5,116
     - 867
     - 704
   * - global route, setup
     - -64.7 ps, -5.97 ns
     - -78.4 ps, -9.08 ns
     - -71.6 ps, -8.47 ns
   * - global route, hold
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - global route, hold buffers
     - 5,270
     - 1,014
     - 1,157
   * - design area, global route
     - not recorded
     - 8,332 um² (62%)
     - 8,344 um² (62%)
   * - ``clk`` insertion, global route
     - 398.7 ps
     - 401.2 ps
     - 402.5 ps
   * - ``clk`` register spread, global route (SS late, FF early)
     - 39.6, 25.5 ps
     - 45.5, 35.4 ps
     - 48.4, 33.8 ps
   * - ``ring_clk`` register slew at SS, tree stage
     - not recorded
     - 82.8 ps
     - 22.6 ps
   * - ``ring_clk`` register slew at SS, global route
     - 48.4 ps
     - 114.9 ps
     - 32.7 ps

Scan shift
----------

The scan shift simulation ran on the second build's global route database
(``make scan-check-sxb_slice SCAN_STAGE=grt``). All 12 reordered chains
shifted their pattern through in exactly their length, with no failure::

   PASS scan_out[0] on clk: pattern after 983 edges, chain of 983
   PASS scan_out[11] on ring_clk: pattern after 86 edges, chain of 86
   scan shift of build/scan/sxb_slice/shift/netlist.v: 12 chains, 0 failures

It uses the kit's zero-delay models with 20 ps from clock to output, so it
says nothing of shift timing, which the shift mode's sign-off covers.

Not checked
-----------

Neither build went past global route, so detailed route, extraction,
the ECO stage and the full sign-off run were not run, and the VSS drop on
the new grid is known only from slice route 5's database with its grid
rebuilt (0.446%). The ``sxb_slice:ir`` and ``sxb_slice:slack`` rows stay in
``tb/pending``. The clock slew at the clock gates' pins rose to 92.8 ps at SS
at global route in the second build (66.9 ps in the first), against the 60 ps
clock slew limit at TT, and was not traced. Slice route 5's ``ring_clk``
figure of 48.4 ps comes from its global route report and was not read again
for this record. The ring's port net, from the ``ring_clk`` pin at x 132 um to
the root buffer at x 73.5 um, is left as the builder made it. The second
build ran with the hold repair as first committed (9c3ebd3); main's version
of it differs only in a comment.
