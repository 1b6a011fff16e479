# Coupeville-SXB

Coupeville-SXB is the request crossbar of an ASIL-D safety fabric, built in ASAP7 for a 0.9375 ns fabric clock (1.0667 GHz). Four initiators on the west edge reach four targets on the east edge over credit-based valid/credit links. Each 256-bit beat (with 32 ECC bits carried unchecked and a 16-bit header) is switched in four 64-bit lanes by four identical slice partitions. Every slice runs a primary and a shadow copy of its switch in delayed lockstep and compares them every cycle. A safety partition with seven SRAMs collects faults, proves the comparators with tagged test beats and logs mismatches. The top also carries the NPU's 288-bit read-return bus through two flop stages and a voltage and temperature sensor macro, and a 200 MHz register ring configures everything.

![Routed die of the top in release run 2, drawn from its merged GDS by flow/die_image.py: the four slice partitions and the safety partition outlined in blue, its seven SRAMs in red, the sensor in orange in the middle band, signal wiring M2 to M6 in grey and M7 in green](runs/img/sxb_top_release2_die.png)

The picture was drawn by `flow/die_image.py` from the top's final GDS of release run 2, which built every level in one `build/` that started empty, from committed files, and carries that build's slice and safety partition. The design is **not signed off**. The slice and the safety partition each end their full `signoff run` with SIGNOFF PASS. The top ends SIGNOFF OPEN with 28 checks passed and one open, DRC, which is open as a limit of the `signoff` command (its `tb/pending` row starts with 'tool:'): sign-off judges the SRAMs nested in the safety partition's GDS as empty at the top, so the partition's SRAM-grid via pads stand alone there, and all 1,440 of its M4.W.3 markers lie inside those SRAMs' outlines. The project's own check `make sram-pin-drc` stands in for that rule: with the SRAMs' LEF supply pins drawn into a copy of the top's GDS, M4.W.3 finds no marker over the SRAMs (release run 2). It judges that one rule only. Of the project's own checks, flat timing (on the partitions' written port budgets; the flat design itself meets setup and hold) and the partitions' utilization fail. The misses are listed under Status below and in `tb/pending`.

## Targets and results

Figures before routing are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 28 ps of setup uncertainty and estimated wire parasitics, with ideal clocks at placement and the built tree after it. They are not sign-off figures. The run records are in `runs/`. The commit is the one that recorded the run's figures. Top route 5's full sign-off ran on the build of d7cbea5.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Fabric clock, slice placement | WNS at least -47 ps (5% of 0.9375 ns) | met (+0.006 ps after repair), where slice route 4 had -18.3 ps | slice route 5 | ab44a9a |
| Fabric clock, slice after the clock tree and at global route | met at sign-off | tree -13.7 ps, TNS -0.26 ns; global route -64.7 ps, TNS -5.97 ns at the end of the stage, 32.1 ps below the final extraction (the aim is 20 ps); hold met at SS and FF | slice route 5 | ab44a9a |
| Fabric clock, slice at sign-off (routed, extracted, ECO stage) | setup and hold met | met in both modes at SS, TT and FF: setup +10.2 ps at SS (`u_primary/u_route_table` to `slot_lane[39]`), hold +6.3 ps at FF, output budgets met (+13.1 ps at SS); the ECO stage ran in two passes on slice route 6 (one pass: -1.2 ps on one endpoint; slice route 6 without it: -14.2 ps) | release run 2 (an empty build folder; the same figures as slice route 7, slice ECO 2 and release run 1), full `signoff run` | e102f59 |
| Slice, other sign-off checks | SIGNOFF PASS | SIGNOFF PASS, 27 checks; static drop 0.47% (limit 0.5%), no router marker, DRC, LVS, equivalence, gate-level simulation, clocks (sign-off skew 53.1 ps with the slot registers launched early on purpose, insertion 316.9 ps at SS), crossings, power (24.3 mW), mutants and the die-area goal pass; every scan chain shifts on the final database | release run 2 (the same figures as slice route 7 and release run 1; its `--release` run passed as well), full `signoff run`, `make release-sxb_slice` and `make scan-shift-sxb_slice` | e102f59, cf90cd1 |
| Fabric clock, safety placement | WNS at least -47 ps | +68.6 ps | safety route 1 (placement) | 70666c7 |
| Fabric clock, safety partition at sign-off (extracted, every mode and corner) | setup and hold met | setup +6.1 ps, hold +5.1 ps (+16.3 ps and +6.5 ps in release run 1, +6.6 ps and +6.0 ps in safety route 11; the partition's builds repeat only up to the global route stage's last legalization: *Physical flow*, section Stages), met in both modes at SS, TT and FF; the compare inputs carry the 15 ps minimum that each slice holds its compare outputs for (-7.8 ps at FF in safety route 9 with a zero minimum) | release run 2 (an empty build folder), full `signoff run` | e102f59 |
| Safety partition, other sign-off checks | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with no router marker (one in safety route 9); crossings pass with the pattern command checked as a qualified crossing; every scan chain shifts on the final database; the `--release` run passed (29 checks) | release run 2, full `signoff run`, `make release-sxb_safety` and `make scan-shift-sxb_safety` | e102f59, cf90cd1 |
| Fabric clock, top placement and clock tree (partitions as abstracts) | WNS at least -47 ps at placement | +40.0 ps at placement, -42.0 ps after the clock tree (slice 0's reset copy to the egress valids), hold met at SS and FF (+20.9, +7.7 ps); the scan ports' setup is a proven false path in the functional mode (they missed by 195.5 ps before, top route 3) | top route 5 (release build, routed views) | 0072979 |
| Fabric clock, top at global route (routed partitions' views) | met at sign-off | setup +20.0 ps at SS after repair (-9.4 ps before it); hold +13.5 ps at SS and +10.0 ps at FF; the route converges in 13 extra rounds and repeats from a fresh session (top route 5: -154.7 ps, hold -24.2 ps at FF) | top global route 2, on the views of slice route 5 and safety route 7 | f220a81 |
| Fabric clock, top at sign-off (routed, extracted, ECO stages, partitions as their views) | setup and hold met | met at every corner and mode: setup +1.5 ps at SS (`ini0_data[155]` to `slice_in_lane[635]`), hold +10.3 ps at FF (routed before the ECO stages: -44.6 ps at SS, against +13.1 ps at global route) | release run 2, full `signoff run` | d443215 |
| Top, other sign-off checks | SIGNOFF PASS | SIGNOFF OPEN: open is DRC alone, 1,440 M4.W.3 markers at the SRAM-grid via pads inside the nested SRAMs ('tool:' row); electrical (no pin over the slew limit after the clock ECO stage; worst 0.306 ns), routing (no marker), LVS, drop, clocks (clk port skew 44.7 ps at FF, limit 46.9 ps), structure, equivalence, placement and taps, crossings with the corrected lists, grid, parasitics, bench, coverage, mutants (28 of 30 and 20 of 20), gate-level simulation, power (147.9 mW), macros, SDC and exceptions pass | release run 2, full `signoff run` | d443215 |
| Flat timing across the levels | setup and hold met, partition budgets held | setup +1.5 ps at SS and hold +4.0 ps at FF, met in both modes, with the top's port delays from its hand-off SDC of each mode and corner (the top's own SDC on the flat netlist takes a slice register as reference and read -7.9 ps); budgets miss at the safety partition's ports, three slices' input setup, the slices' input hold at FF and the slices' output hold, six of them traced to the top's paths (run record *Flat budgets 2*) | `make flat-timing` on the full runs of release run 2 | c014e86 |
| Global route overflow | none | safety 0 (6 extra rounds at 58% placement density; 447 at 65%), slice 0, top 0 after 13 extra rounds with M7 counted at its own tracks over the partitions (73 in top route 7) | safety route 7, slice route 5, top global route 2 | 966ae54, ab44a9a, f220a81 |
| Sustained throughput per target | at least 0.99 beats per cycle | 1.000 | bench `+test=workload` | 0072979 |
| Ingress to egress, no contention | at most 7 cycles | 6 | bench `+test=workload` | 0072979 |
| Mismatch to `fault_*` after the beat leaves its slice | at most 7 cycles (D+5 = 6 at D = 1) | 6, with the compare results' second register stage | bench `+test=selftest` | e4a7ac4 |
| Feedthrough | exactly 2 cycles, bit order kept | 2 cycles, all 288 bits in order and not inverted through two flops clocked by `clk`, on the top's final netlist | bench `+test=feedthrough`, `make feedthrough-check` (release run 2) | d443215 |
| Slice size (planned) | about 39,400 cells at D = 1 (first estimate 23,000) | 39,766 cells (flow synthesis, D = 1, with the flip-register copies and the compare results' second stage) | slice route 5 | ab44a9a |
| Safety partition size (planned) | about 7,000 cells (first estimate 19,000) | 7,152 cells (flow synthesis, as sign-off counts them) | safety route 7 | 966ae54 |
| Top's own size (planned) | about 8,300 cells (first estimate 10,000) | 8,347 cells | synthesis | not recorded |
| Utilization | slices 52%, safety 54% | slice 52.9% on its frozen outline, 61.6% final; safety 64.4% final; the final figures fail the check (accepted up to 60% and 62%) | `make utilization-check` on the final databases of slice route 7 and safety route 11 | a20b6ad |
| SLVT share | at most 25% of cells | at most 11.3% at any level synthesized; final cells: top 2.7% (top route 5), slice 20.3% (slice route 5), safety partition 4.8% (safety route 7) | `make slvt-check-dry`, `make slvt-check` | 0072979, ab44a9a, 966ae54 |
| Static drop in the top | 1.5% per rail, sensor 1% (VDDS drop plus VSS rise) | VDD 1.35%, VSS 1.31%, VDDS 0.08%; sensor 0.517% (VDDS 0.581 mV plus VSS 3.041 mV) | release run 2, full `signoff run` and `make sensor-supply-check` | d443215 |
| Sensor keep-out | no cell in the halo, no signal below M7 over the sensor | no cell in the halo, no signal net on M1 to M6 over it (12 nets in top route 14, the ECO stage's) | `make keepout-check` (release run 2) | d443215 |
| Reset | no control output unknown after reset | none of the 19 unknown in the four-state simulation of the final netlists; the RTL run cannot run (`tb/pending` row `reset-x-rtl`) | `make reset-x-check` (release run 2) | d443215 |
| Static drop in the safety partition | 0.5% per rail | 0.38% VDD, 0.33% VSS | release run 2, full `signoff run` (0.38% and 0.31% in release run 1) | e102f59 |
| Scan | chains of at most about 1,000 flops, one clock each | slice 11 x 982 or 983 and 86, safety 4 x 474 to 481, top 4 x 744, 745 and 185 (release run 2); every chain of every level shifts in simulation on its final database, the top's 58 with the partitions' chains inside it (release run 2) | `make scan-shift-<level>`, which `make signoff` runs on every level's final database | d443215, 0072979 |
| Mutants caught | 26 of 30 and 14 of 20 per level | top 27 and 20, slice 29 and 19 (the old survivor on the flip settings now caught), safety 29 and 20 with its own bench (26 and 18 with the top bench alone, which is what a release counts) | `signoff --only mutants`, full runs of slice route 4 and safety route 5 | 0072979, 0b998ff, baf48da |
| RTL freeze | outlines from the frozen RTL | declared; slice 270.000 x 51.300 um, safety 133.650 x 43.200 um, die 290.088 x 309.960 um (1.069:1) | specification, section RTL freeze and outlines | ac6f285 |
| RTL coverage | 90% of lines and branches | 100% of lines and branches at every level | `signoff --only coverage` | 0072979, 33c02be, 1aa9e08 |

The three size figures are far from the estimates. The slice holds two full copies of its route table and input buffers in flops, and the flow maps for delay. The safety partition's logic is small beside its SRAMs. Nothing was added or left out to move a count, and `SHADOW_DELAY` was set to 1, the value nearest the slice's estimate.

The top's power in the sustained workload is 16.75 mW (top route 8), the safety partition's 33.7 mW (safety route 9) and the slice's 23.8 mW (slice route 5), each from its own full run. The top's DRC found 1,440 markers on the 186 windows that sign-off draws, all M4.W.3 (vertical M4 at an even multiple of the minimum width, at the SRAM-grid via pads inside the nested SRAMs), and is open (release run 2; 1,546 in top route 8). Detailed routing is the long stage on this machine. The slice's takes 92.7 minutes at eight threads with no marker left (slice route 5, beside other runs; 83.6 minutes alone in slice route 4, 4.1 hours in slice route 3), and the safety partition's 47 minutes at four (safety route 7). The top's took 45.7 minutes at twelve threads on the global route of top global route 2 (top route 8; 3.95 hours in top route 5). The slice's ECO stage routes again in 18 minutes at eight threads (slice ECO 1).

![Routed slice partition (slice route 5, final database): primary copy in the north fence, shadow in the south fence, delay lines and comparator in the band between](runs/img/sxb_slice_route5_final.png)

## Status

This checkout holds the specification, the RTL at full size (frozen, with these changes since: the compare results' second register stage, run record *Slice compare 3*, and the top's three mends of release run 2), the testbenches and reference model, the protocol models, the constraints, and the flow from synthesis through clock trees, routing, the ECO stages, the final database and GDS, with scan chains stitched at every level. `make signoff` builds every level and runs its full `signoff run` and the project's checks. Release run 2 built every level from committed files in one `build/` that started empty (stage times: the slice 3.4 hours, the safety partition 0.7 hours, the top 2.1 hours with its three ECO stages), by the levels' own targets rather than one `make signoff` call. The slice and the safety partition sign off (SIGNOFF PASS), the slice with every figure of slice route 7 repeated exactly. The top ends SIGNOFF OPEN on DRC alone, a limit of the `signoff` command. Every scan chain of every level shifts on its final database. Nothing is signed off as a whole.

Closed: the specification and interface document, the review table (with a fresh review of the changed partition trees), the link and pipeline models, the RTL of every unit at full size and its freeze, the compare results' second register stage with its budgets (a mismatch reaches `fault_*` in 6 cycles at D = 1, inside the requirement's 7), the top-level testbench and the benches of the safety partition and the slice alone, the reference model, constraints by level and mode, the flow through placement at every level with scan chains stitched and simulated, the clock-tree, routing, ECO, final and GDS stages, the partitions' detailed routes with no marker, both partitions' register spread within 40 ps (slice 35.8 ps, safety 38.5 ps on extracted wires), the slice's slew limits, the safety partition's routing and static drop (0.38%/0.33%), the partitions' clock pins, DRC, LVS, equivalence, gate-level simulation, the slice's die-area goal, the top's clock trunk, grid and bump plan, the top's slew limits (with its clock ECO stage), the sensor's keep-out, supply and configuration interface, the scan shift of every chain of every level on its final database, the scan ports' functional-mode exception with its netlist proof, and the project's own sign-off-stage checks with their bad inputs.

Open (each in `tb/pending`): the top's DRC, open as a limit of the `signoff` command; flat timing, which meets setup and hold across the levels but misses partition budgets, the traced ones on the top's side of the ports (release run 2); the utilization check, which fails on both partitions (61.6% and 64.4%); and the four-state reset check's RTL run, which Icarus Verilog cannot read.

Hand-off: `make handoff` builds the views that chip integration takes (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF of every level and its SDC for each mode and corner, and the sensor's views) into `build/handoff`, and `doc/integration.rst` tells an integrator how to use them. In release run 2 `make handoff` built them from that run's final databases (3 minutes with one SDC for each mode, and 7 minutes more for the SDC of each mode and corner). The exit criteria's figures on that run come from its project checks (`runs/release-2.rst`): the sensor's configuration interface closes against its Liberty at SS and FF (hold at FF 95.3 ps the least, against 80 ps), its rail is at 0.517%, the keep-out and the feedthrough pass, while the flat partition budgets fail. `runs/handoff-1.rst` holds the first such figures (top route 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `views/` | models of the SRAMs and the sensor, the sensor's LEF and Liberty |
| `tb/` | the self-checking top-level testbench, and `tb/pending`, the open items |
| `model/` | the Python reference model and its tests, the Murphi link and pipeline models |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for each level |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks in `flow/checks/` |
| `doc/` | specification, interface, design review, verification plan, protocol models, flow, integration notes |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
| `tests/cases/` | bad inputs that show each of the project's own checks failing |

## Tools

The project needs the tools installed on this machine: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and Debian's `rumur` for `make model`. `.ci/run` installs the packages that CI uses.

## Commands

The test command is `make ci`. It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at all three levels, the slice flow through detailed placement (global placement by wirelength) with its gate, `signoff run --early` at every level, the floorplan check, the scan shift simulation of the placed slice, each flow gate's bad inputs, and the reset path check on the top's synthesized netlist with its bad input.

| Target | What it does |
|---|---|
| `make model` | model-checks the link and pipeline protocols (outside CI, needs `rumur`) |
| `make place-<level>` | synthesis, floorplan, power grid, placement and scan stitching of one level |
| `make cts-<level>`, `grt-<level>`, `route-<level>`, `eco-<level>`, `eco2-<level>`, `final-<level>`, `gds-<level>` | clock tree, global and detailed routing, the ECO passes on the routed database, the final database and the merged GDS of a level (`ECO=0`, or `ECO_<level>=0` for one level, takes the final database straight from the routed one) |
| `make eco-clock-sxb_top` | the top's clock ECO stage after its ECO passes: a repeater in front of each clock pin over the slew limit |
| `make views-<level>` | a partition's abstract LEF and one Liberty view per corner, from its routed database |
| `make handoff` | the hand-off views of every level and the sensor in `build/handoff`, building the levels first where needed |
| `make signoff-<level>` | the full `signoff run` of a level, with `--record` (`SIGNOFF_FLAGS` sets the flags) |
| `make release-<level>` | `signoff run --release` of a level, in its own folder: the release bars, with nothing open, and its figures compared with the record of the full run |
| `make signoff` | every level built and given its full `signoff run` (the partitions side by side, then the top), then `make project-checks` on those runs; it fails if any level is not signed off or any check fails |
| `make floorplan-check`, `make netlist-check` | the project's own floorplan, scan-chain and netlist-copy checks |
| `make reset-path-check`, `make reset-path-case` | no path from `rst_n` or `ring_rst_n` to a macro or partition pin of the top's synthesized netlist except through a register, and the bad input (the sensor's `cfg_we` gated by the ring reset) that it must fail on |
| `make scan-check-<level>` | shifts every scan chain of a level in Icarus Verilog |
| `make project-checks`, `make project-checks-dry` | flat timing, four-state reset, utilization, SLVT share, sensor supply and keep-out, feedthrough, the proof behind the scan ports' false path (`scan-port-check`), the M4.W.3 check over the top's nested SRAMs (`sram-pin-drc`), the scan shift of every chain of every level (`scan-shift-check`) and the sensor's configuration and reading interface (`sensor-interface-check`, full runs only), on the full sign-off runs and final databases or on the flow's databases |
| `make flat-trace TRACE_PINS='<pins>'` | the worst setup and hold path through each named partition pin in the flat design of the full runs, per mode and corner (`FLAT_MODES`, `FLAT_CORNERS`), in place of flat timing's budget lines; it fails on a name that is no pin or a pin that no timed path crosses |
| `make sram-pin-drc`, `make sram-pin-drc-case` | M4.W.3 of the kit's deck over the SRAMs nested in the top's GDS, with their LEF supply pins drawn into a copy (the stand-in for the top's DRC item), and its bad input, the GDS as streamed |
| `make bumps`, `make bumps-check` | the top's bump list for sign-off's drop analysis, and its comparison with the configuration |
| `make flow-check-cases`, `make scan-check-cases`, `make scan-shift-case`, `make own-check-cases`, `make bumps-check-case`, `make sensor-interface-case` | show each own check failing on its bad input (all but the first need built databases or the top's full run and run outside CI) |
