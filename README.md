# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of 2dc9983 after the ECO stage of 8de376c: cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice signs off: its whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640, repeated at this commit on the GDS streamed again from the same database) says SIGNOFF PASS with 27 checks, recorded in `runs/signoff.csv`. The top of the current RTL is routed with no violations (layout of 2dc9983, build folder `rampion_t`), and its whole sign-off run finished and is recorded: drc, lvs, electrical and 23 other groups pass, slack (-8.4 ps on one endpoint), ir (VSS 2.59%) and levels were open, and the verdict is SIGNOFF FAIL on the record check alone, whose pending row was no longer needed (see below, runs/top-closure and `signoff/pending`). Levels passes since the slice's run was repeated (`--only levels`). The same routed database taken through the ECO stage of 8de376c (`rampion_t2`) passes sign-off's slack, electrical, routing, lvs and clocks groups (`--only`): setup +5.6 ps, hold +5.6 ps.

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. The top with the leg stage is now routed (below). The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

The top was laid out again with the trimmed trunk of 9fcc3de on the placement of `build/rampion_s` (build folder `rampion_t`, runs/top-closure). Global route ended with no overflow at +10.7 ps setup and +12.8 ps hold, detailed routing with no violations after 7 iterations (72 minutes), and the ECO stage of 2dc9983 (runs/top-eco), which mends hold, slew and small setup misses on the routed database, left -8.4 ps setup at SS on one endpoint, +5.6 ps hold at FF and no pin over its 310 ps slew target. That endpoint, snoop_reserved at the top of the vertical leg, captures 122 ps before the register file that feeds it, behind cells that are already SLVT.

Three changes came after that layout, each with its evidence, and only the second has been through sign-off on a routed top: the supply grid lands the long leg's outer VSS rail, which fed the gate cluster's top row only along itself, on the M5 straps by M3 bars (6366ef8; the project's drop estimate at the tree stage reads 2.45% before and 1.53% after, scripts/drop_estimate.tcl, not sign-off's figure); the ECO stage delays the clock of a register whose setup miss sizing cannot mend (8de376c; on the routed database of `rampion_t` it took snoop_reserved from -9.0 to +10.6 ps and the top to +5.6 ps, confirmed by sign-off's slack group; drc and ir were not run on that result); and flat timing now times the slices' pins in shift mode, which the kit's clock gate model had hidden from it and still hides from sign-off's timing of the top (8de376c). A top rebuilt with the new grid (`rampion_u`) was placed and its tree built as before, but its first global route left an overflow of 28 on one clock branch below the gate cluster and its hold repair did not converge, so it was stopped unrouted (runs/top-closure).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | +5.6 ps setup and +5.6 ps hold after the ECO stage of 8de376c (sign-off's slack group, `--only`); -8.4 ps setup in the whole run before it; flat timing -2.0 ps hold at SS out of u_slice1, which the slice's views read as met; missed flat | sign-off on `rampion_t2` and `rampion_t` (layout of 2dc9983), flat timing, runs/top-closure |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate | 471.6 to 569.9 ps, 53.0 to 55.0 ps inside each slice, port registers 22.1 ps from their mean (clock table on the routed top of 2dc9983, trunk of 9fcc3de, which read 530.6 to 542.1 ps at the hub at the tree stage); missed | clock table, runs/top-closure |
| link_clk insertion | at most 350 ps | 138.7 to 188.9 ps (clock table on the routed top of 2dc9983) | runs/top-closure |
| global route overflow | none | slice 0; top of 2dc9983 0 | runs/top-closure |
| detailed route | no violations | slice none; top of 2dc9983 none after 7 iterations and none after the ECO stage; sign-off's routing, lvs and drc groups pass | runs/top-closure |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,445 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 523f2f2 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.1% over the top and its eight slices (slice 12.7%, top 9.0%, fill and taps left out); the top's utilization over its L is 73.2% | `make cell-share` on the routed top of 2dc9983 |
| slice power and drop | drop at most 3% per rail | 20.5 mW with the current bench's workload, 0.19% drop (sign-off) | slice sign-off, layout of 07aa640, repeated at this commit |
| top drop | at most 2% (locked limit) | VDD within the limit, VSS 2.59% on the long leg's outer rail by the gate cluster (sign-off on the layout of 2dc9983); the grid of 6366ef8 feeds that rail, 1.53% in the project's estimate at the tree stage, not yet signed off; missed | runs/top-closure |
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

The top's whole run (`signoff run signoff/rampion.toml --record -j 7`, layout of 2dc9983, recorded in `runs/signoff.csv`) passes 26 groups, drc (803 of 4,015 windows), lvs, electrical, routing, clocks, power, gatesim, bench, coverage and mutants among them. Slack (-8.4 ps setup on one endpoint), ir (VSS 2.59%) and levels (the slice's GDS was streamed again after the slice's own run had judged it) were open in it, and its verdict is SIGNOFF FAIL on the record check alone, whose pending row was no longer needed once the run wrote the top's first figures (the row is now removed). The slice's whole run was then repeated on its current GDS (SIGNOFF PASS, 27 checks, recorded), after which the top's levels check passes (`signoff run signoff/rampion.toml --only levels`, not recorded); a whole run of the top has not followed it.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts on the routed top of 2dc9983: the scan flush passes (35 chains, 5,165 shift cycles at 10 ns; the slice's own flush passes on its routed netlist, 4 chains of 1,037 to 1,038 flops in 1,294 cycles), the four-state run passes (1,812 samples, none unknown), and the SLVT share is 12.1%. Flat timing fails at SS (-8.4 ps setup on the top's endpoint, +5.6 ps after the ECO stage of 8de376c, and -2.0 ps hold out of u_slice1 in both modes) and passes at FF, and the clock table has 19 misses at SS and 1 at FF.

Open, each with its figure in `signoff/pending` or above:

* a whole sign-off run of the top after the ECO stage of 8de376c, which so far passed slack, electrical, routing, lvs and clocks (`--only`);
* the top's ground drop, VSS 2.59% on the long leg's outer rail; the grid of 6366ef8 feeds that rail, and no routed top with it has been through sign-off;
* flat timing: hold -2.0 ps at SS out of u_slice1 into the egress staging, which the slice's views time as met;
* the clock window on the routed top: the hub reads 471.6 to 569.9 ps after routing (530.6 to 542.1 ps at the tree stage), and each slice's own tree spans 53 to 55 ps against 45;
* the slice's size, 16% over its estimate at the least queue depth the requirements accept, which widens the slice to 131.3 um, and the wider trunk strips, which make the L 721.9 x 548.6 um against about 660 x 530 um;
* the locked cell limits of both levels (44,000 and 28,000) are twice the requirements' estimates (22,000 and 14,000); the figures above are held to the requirements' estimates.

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
| `make flat-timing`, `make clock-table`, `make cell-share` | flat timing of both netlists with each copy's parasitics, the clock table of the trunk and the nine regions, and the SLVT share with the L's utilization (doc/checks.rst) |
| `make scan-flush`, `make xprop`, `make sim-selftest` | the scan flush of every chain at 100 MHz and the four-state Icarus run on the final netlists (doc/gatesim.rst) |
| `make checks-selftest` | the own timing and share scripts failing on bad inputs |
| `make check-floorplan` | the floorplan script on both placed levels |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS is signed off. The own scripts stand beside it for what it does not judge (flat timing, the clock table against the plan's targets, the scan flush), and none of them re-checks what it checks. `make signoff` stops at detailed routing while the router leaves violations. A pass may route for a fixed number of iterations (FLOW_DROUTE_ITERATIONS, with FLOW_ROUTE_DIRTY=1 to go on with violations), outside make. The slice's detailed route takes about an hour at 8 threads and the top's longer, so `make signoff` from an empty `build/` takes most of a session.

Results go to `build/`, which is not committed. `runs/` keeps the table of runs and a short record of each run that decided something.
