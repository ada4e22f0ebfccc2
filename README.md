# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of d3b610a after its ECO stage (rampion_x): cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice signs off: its whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640, repeated on the GDS streamed again from the same database) says SIGNOFF PASS with 27 checks, recorded in `runs/signoff.csv`.

The top was laid out again from the floorplan at d3b610a (build folder `rampion_x`, runs/top-closure). That commit gives each slice M6 and M7 straps of its own, in step with the slice and every 10.8 um, with a wide M6 pair across its middle: sign-off's drop solver draws a block's current at the middle of each of its M5 pins, and on the top before it (3655fae, `rampion_w`) the slices read 2.85% (VDD) and 2.96% (VSS). The same commit gives a leaf of the hub's tree whose farthest register lies over 40 um from its driver a driver of its own among its registers; one such leaf had broken the clock slew limit at TT (62.4 ps against 60). Global route had no overflow, detailed routing ended with no violations after 12 iterations, and the ECO stage, which now mends setup misses of up to 40 ps by sizing, left +10.4 ps setup at SS and +7.0 ps hold at FF. Its whole sign-off run (`signoff run signoff/rampion.toml --record -j 14`) is recorded in `runs/signoff.csv`: SIGNOFF OPEN, 28 groups pass, slack, clocks, drc (803 of 4,015 windows), lvs, routing and power among them, and one group is open on its row in `signoff/pending`:

* ir: VSS 2.09% at the clock root against the locked limit of 2% (VDD 1.96% passes there); the slices now read 0.60 to 0.75%. The clock root and the first cell of every delay chain stand in the gate root's rows, midway between M5 columns 5.4 um apart. b662599 twins those columns over the gate root. The top laid out with it (`rampion_y`) was routed (no violations, +6.1 ps setup at SS and +7.8 ps hold at FF after the ECO stage), and sign-off's ir group alone on it reads VDD 1.30% and VSS 1.33%, both under 2%; its other groups were not run, and the ir row is out of `signoff/pending`.

Flat timing across both netlists on `rampion_x` passes in both modes at both corners (setup +10.4 ps at SS, hold +11.5 ps at SS and +8.3 ps at FF in func, +7.5 and +8.1 ps in shift). The clock table now takes a sink's insertion as its late arrival and credits the part of the clock path that a region's sinks share when it gives their skew, as static timing does (doc/checks.rst): the kit's Liberty gives each input pin a capacitance range, so a register's early arrival lies about 6% under its late one with no derate, and the table had counted that difference on the shared trunk and branch as skew. On `rampion_x` every target of the table passes but the derated skew over all core_clk sinks at SS, 104.4 ps against 100 (111.5 ps on 3655fae): core_clk arrives at 526.2 to 558.9 ps late without derate, each slice's skew is 31.3 ps (42.6 ps with derate), port registers lie 9.8 ps from their mean, and at FF the derated skew is 100.0 ps. The hub's chains and the slices' branches part at the root, so little is credited there, and with the derate and the capacitance range the late arrivals of every region must lie within about 27 ps of each other to meet 100 ps; the plan's budget had left the capacitance range out.

The derated skew miss has a fix in the flow (3635503): one delay stage and a second root-sized buffer now stand behind the root buffer, ahead of the gates, so that every core_clk sink shares them and static timing credits their late less early arrival. The top laid out with it from `rampion_y`'s placement (`rampion_z`, runs/top-closure) routed with no violations, and the clock table on its final netlist and extraction passes every target at both corners: core_clk 528.0 to 555.6 ps late at SS, each slice's skew 31.3 ps (42.6 ps with derate), port registers 7.7 ps from their mean, and the derated skew over all core_clk sinks 95.7 ps at SS and 97.1 ps at FF, with 17.8 ps credited at the shared stage. That layout misses setup at SS by 0.5 ps on one path, into the enable register of slice gate 1, after the ECO stage's reroute, and it has no whole sign-off run yet.

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | +10.4 ps setup at SS, hold +7.2 ps at SS and +7.0 ps at FF after the ECO stage; flat timing +10.4 ps setup, +11.5 ps hold at SS, +8.3 ps at FF in func and +7.5 and +8.1 ps hold in shift (sign-off's slack group passes in the whole run, 36 of 36) | sign-off and flat timing on `rampion_x` (layout of d3b610a), runs/top-closure |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate; skew at most 80 ps in a slice and 100 ps over all core_clk sinks with the 5% derate | 526.2 to 558.9 ps late (hub 526.2 to 551.6 ps), 31.3 ps inside each slice (42.6 ps with derate), port registers 9.8 ps from their mean; derated skew over all sinks 104.4 ps at SS (missed) and 100.0 ps at FF (clock table on the routed top of d3b610a, the shared path credited; the table before that change read 487.0 to 557.3 ps and 51 to 54 ps inside each slice on 3655fae); with the shared trunk stage of 3635503 (`rampion_z`, no whole sign-off run yet) 528.0 to 555.6 ps, 31.3 ps inside each slice, port registers 7.7 ps from their mean, derated skew 95.7 ps at SS and 97.1 ps at FF, every target passing | clock table, runs/top-closure |
| link_clk insertion | at most 350 ps | 116.5 to 149.5 ps (clock table on the routed top of d3b610a) | runs/top-closure |
| global route overflow | none | slice 0; top of d3b610a 0, of b662599 0 (`rampion_y`) and of 3635503 0 (`rampion_z`) | runs/top-closure |
| detailed route | no violations | slice none; top of d3b610a none after 12 iterations and none after the ECO stage, where sign-off's routing, lvs and drc (803 of 4,015 windows) pass; tops of b662599 and 3635503 none after 13 and 32 iterations and none after their ECO stages (sign-off's routing, lvs and drc not run on them) | runs/top-closure |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,445 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 523f2f2 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.0% over the top and its eight slices (slice 12.7%, top 7.7%, fill and taps left out); the top's utilization over its L is 73.1% | `make cell-share` on the routed top of d3b610a |
| slice power and drop | drop at most 3% per rail | 20.5 mW with the current bench's workload, 0.19% drop (sign-off) | slice sign-off, layout of 07aa640, repeated at this commit |
| top drop | at most 3% per rail (requirements); the locked limit is 2% | VDD 1.30%, VSS 1.33% at the clock root (sign-off's ir group alone on the layout of b662599, `rampion_y`); VDD 1.96%, VSS 2.09% there and the slices 0.60 to 0.75% in the whole run on the layout of d3b610a (each slice at its own run's 20.53 mW); 2.85% and 2.96% inside u_slice2 on 3655fae | runs/top-closure |
| snoop_rate, local_rate, line_rate | 1.0 | 1.0, 1.0, 1.0 | bench run workload, `.ci/run` on a clean clone, 01b824e |
| snoop_latency | at most 14 core cycles | 11 with the leg stage (10 before) | bench run latency, 01b824e |
| dirty_latency | at most 18 core cycles | 13 with the leg stage (12 before) | bench run latency, 01b824e |
| bench | every run passes | all 12 runs pass (17 of 17 items) | `.ci/run` on a clean clone, 01b824e |
| coverage | 90% of lines and branches | 100% and 100% (Verilator's count, 215 and 358 points) | `.ci/run` on a clean clone, 01b824e |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `.ci/run` on a clean clone, 01b824e |
| protocol models | pass, each under 5 minutes | messages 3.4 M states in 180 s, pipeline 8.7 M states in 252 s | `make model`, 5cd1629 |

### Sign-off

| check | slice |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass |
| antenna, frozen, rebuilt, levels, goals, faults, record | not applicable (the kit has no antenna rules; nothing is frozen, rebuilt, planted or bounded; the repeated run wrote its figures again) |

The top's whole run (`signoff run signoff/rampion.toml --record -j 14`, layout of d3b610a, build folder `rampion_x`, recorded in `runs/signoff.csv`) says SIGNOFF OPEN: 28 groups pass (size, placement, structure, design, equiv, parasitics, electrical, slack, corners, grid, bench, clocks, constrained, exceptions, sdc, rtl, coverage, lvs, macros, routing, power, gatesim, mutants, drc on 803 of 4,015 windows, levels, goals, lock, crossings), ir is open on its pending row (VSS 2.09% against 2%, VDD 1.96% passes), and frozen, antenna, rebuilt, faults and record are not applicable. The run before it, on the layout of 3655fae, had failed ir and clocks. Since that run, single groups were run on two later layouts, neither a sign-off: ir on `rampion_y` (layout of b662599) passes, VDD 1.30% and VSS 1.33%, and clocks on `rampion_z` (layout of 3635503) passes 22 of 22.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts on the routed top of d3b610a: flat timing passes in both modes at both corners, the clock table passes every target but the derated skew over all core_clk sinks at SS (104.4 ps against 100), the SLVT share is 12.0%, and the slice's views' early derate of 0.82 stands under the routed slice's lowest early share (0.824 at SS, 0.856 at FF; the slice is unchanged). The scan flush passes (35 chains, 5,165 shift cycles at 10 ns; the slice's own, 4 chains in 1,294 cycles) and the four-state run passes (1,812 samples, none unknown).

Open, each with its figure in `signoff/pending` or above:

* the derated skew over all core_clk sinks at SS, 104.4 ps against 100 in the last whole sign-off run (`rampion_x`); the shared trunk stage of 3635503 brings it to 95.7 ps at SS and 97.1 ps at FF on `rampion_z`, whose whole sign-off run is still to come;
* `rampion_z` misses setup at SS by 0.5 ps (flat timing and the flow's final report), from u_control.config_changed to u_clock.g_slice_gate[1].u_gate.enable: a regional gate's enable, which the requirements hold to setup and hold in both modes at both corners. The next step is an ECO round on its routed database for that path, then its whole sign-off run;
* the egress FIFO register file g_file[0]'s rclk read 61.3 ps of clock slew at TT on `rampion_x` in a look outside the flow (runs/top-closure), and sign-off's clock slew item counts the registers and does not take it. 3635503 stands the file's driver at its pin, and on `rampion_z` the same look reads no register file among the 21 slowest clock pins, down to 46.5 ps. It reads the regional gates' clock pins on the shared stage's net at 54.1 to 78.9 ps, four of them (slice gates 0, 1, 4 and 5) over 60 ps, where `rampion_x` read 50.2 to 58.1 ps; sign-off's clocks group, run alone on `rampion_z`, passes 22 of 22 with the registers at most 51.4 ps, and it does not take the gates' pins either;
* the slice's size, 16% over its estimate at the least queue depth the requirements accept, which widens the slice to 131.3 um, and the wider trunk strips, which make the L 721.9 x 548.6 um against about 660 x 530 um;
* the locked cell limits of both levels (44,000 and 28,000) are twice the requirements' estimates (22,000 and 14,000), and the locked drop limits (2% at the top, 1% in the slice) are stricter than the requirements' 3% per rail; the figures above are held to the requirements' estimates and to the locked drop limits.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator and the OpenROAD flow's asap7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`). `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs from a clean checkout:

    .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design` on the slice, line and branch coverage of the bench (`make coverage`, which fails under 90%), the slice's flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py`, which holds the placed slice and the flow's settings to the floorplan targets.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the slice and then on the top, and the project's own scripts |
| `make model` | both Murphi models, under five minutes each, outside CI |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-gds` | the slice through each stage, each restarting only when its inputs' content changed |
| `make top-place` ... `top-gds` | the same for the top, with `top-eco` between `top-route` and `top-final`: the ECO stage on the routed database (runs/top-eco) |
| `make slice-views` | the routed slice's abstract and its timing view at each corner, each corner in a session of its own |
| `make coverage`, `make coverage-selftest` | coverage of the bench's runs, and its check failing on bad inputs |
| `make flat-timing`, `make clock-table`, `make cell-share`, `make view-share` | flat timing of both netlists with each copy's parasitics, the clock table of the trunk and the nine regions, the SLVT share with the L's utilization, and the slice views' early derate against the routed slice (doc/checks.rst) |
| `make scan-flush`, `make xprop`, `make sim-selftest` | the scan flush of every chain at 100 MHz and the four-state Icarus run on the final netlists (doc/gatesim.rst) |
| `make checks-selftest` | the own timing and share scripts failing on bad inputs |
| `make check-floorplan` | the floorplan script on both placed levels |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS is signed off. The own scripts stand beside it for what it does not judge (flat timing, the clock table against the plan's targets, the scan flush), and none of them re-checks what it checks. `make signoff` stops at detailed routing while the router leaves violations. A pass may route for a fixed number of iterations (FLOW_DROUTE_ITERATIONS, with FLOW_ROUTE_DIRTY=1 to go on with violations), outside make. The slice's detailed route takes about an hour at 8 threads and the top's longer, so `make signoff` from an empty `build/` takes most of a session.

Results go to `build/`, which is not committed. `runs/` keeps the table of runs and a short record of each run that decided something.
