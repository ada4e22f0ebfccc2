# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of 3655fae after its ECO stage (rampion_w): cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice signs off: its whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640, repeated on the GDS streamed again from the same database) says SIGNOFF PASS with 27 checks, recorded in `runs/signoff.csv`.

The top was rebuilt from the floorplan at 3655fae (build folder `rampion_w`, runs/top-closure) with the supply grid that lands the long leg's outer rail on the M5 straps (6366ef8), the gate root kept off the strap columns only (503ddf4), an early derate of 0.82 on the slice views' arcs (6fa0a4f) and an ECO stage that trims the clock chains on the routed parasitics by flavour (31d8fbc, 3655fae). Global route had no overflow, detailed routing ended with no violations, and the ECO stage left +5.1 ps setup at SS and +5.3 ps hold at FF. Its whole sign-off run (`signoff run signoff/rampion.toml --record -j 14`) is recorded in `runs/signoff.csv`: 27 groups pass, slack, drc (803 of 4,015 windows), lvs, electrical, routing, levels and power among them, and ir and clocks fail, so the verdict is SIGNOFF FAIL. The ir row had been taken out of `signoff/pending` before the run, on the grid's estimate, and the clock slew miss was new; both are rows there now:

* ir: VDD 2.85% and VSS 2.96% inside u_slice2. This run is the first to count each slice with its own run's 20.53 mW; the run of 2dc9983 had counted the slices with no power and read VSS 2.59% at the gate cluster, which the new grid has removed. A slice takes its current only where the top's M6 straps, 10.8 um apart, cross its 0.12 um M5 straps.
* clocks: a clock slew of 62.4 ps at TT against 60 at 7 pins of one leaf net of hub tap 1, a wire slew that the ECO stage's slew step, limited to data nets, does not mend.

Flat timing across both netlists passes in both modes at both corners (setup +5.1 ps at SS, hold +15.5 ps at SS and +5.7 ps at FF). The slice's views had timed hold out of a slice about 30 ps better than flat timing (one arc from the slice's late path); the top's constraints now derate those arcs early by 0.82, which `make view-share` holds to the routed slice. Sign-off 1.6d times through clock gates whose SE is decided, so its shift mode now times the slices' pins, and the `tool:` row for that gap is gone.

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | +5.1 ps setup at SS, hold +7.7 ps at SS and +5.3 ps at FF after the ECO stage; flat timing +5.1 ps setup, +15.5 ps hold at SS, +5.7 ps at FF, both modes (sign-off's slack group passes in the whole run) | sign-off and flat timing on `rampion_w` (layout of 3655fae), runs/top-closure |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate | 487.0 to 557.3 ps (hub 487.0 to 548.7 ps, slices' means 540.4 to 543.3 ps), 51.4 to 54.1 ps inside each slice, port registers 7.0 ps from their mean (clock table on the routed top of 3655fae; 471.6 to 569.9 ps on the top of 2dc9983 before the clock trim after routing); missed | clock table, runs/top-closure |
| link_clk insertion | at most 350 ps | 122.9 to 162.6 ps (clock table on the routed top of 3655fae) | runs/top-closure |
| global route overflow | none | slice 0; top of 3655fae 0 | runs/top-closure |
| detailed route | no violations | slice none; top of 3655fae none after 23 iterations and none after the ECO stage; sign-off's routing, lvs and drc pass | runs/top-closure |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,445 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 523f2f2 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.0% over the top and its eight slices (slice 12.7%, top 7.9%, fill and taps left out); the top's utilization over its L is 73.1% | `make cell-share` on the routed top of 3655fae |
| slice power and drop | drop at most 3% per rail | 20.5 mW with the current bench's workload, 0.19% drop (sign-off) | slice sign-off, layout of 07aa640, repeated at this commit |
| top drop | at most 2% (locked limit) | VDD 2.85%, VSS 2.96% inside u_slice2 with each slice at its own run's 20.53 mW (sign-off on the layout of 3655fae); the outer rail by the gate cluster, 2.59% on 2dc9983, no longer the worst; missed | runs/top-closure |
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

The top's whole run (`signoff run signoff/rampion.toml --record -j 14`, layout of 3655fae, build folder `rampion_w`, recorded in `runs/signoff.csv`) says SIGNOFF FAIL: 27 groups pass (size, placement, structure, design, equiv, parasitics, electrical, slack, corners, grid, rtl, crossings, bench, coverage, macros, lvs, gatesim, routing, power, constrained, exceptions, sdc, mutants, drc on 803 of 4,015 windows, levels, goals, lock), ir and clocks fail, and frozen, antenna, rebuilt, faults and record are not applicable. The run before it, on the layout of 2dc9983, had passed 26 groups with slack, ir and levels open.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts on the routed top of 3655fae: flat timing passes in both modes at both corners, the clock table has 18 misses at SS and 1 at FF, the SLVT share is 12.0%, and the slice's views' early derate of 0.82 stands under the routed slice's lowest early share (0.824 at SS, 0.856 at FF). The scan flush passes (35 chains, 5,165 shift cycles at 10 ns; the slice's own, 4 chains in 1,294 cycles) and the four-state run passes (1,812 samples, none unknown).

Open, each with its figure in `signoff/pending` or above:

* the top's drop, VDD 2.85% and VSS 2.96% inside the slices, now that sign-off counts them at their own run's power; denser M6 straps over the slices are the next attempt;
* the clock slew at TT on one leaf net of hub tap 1 (62.4 ps against 60, 7 pins), a wire slew that the ECO stage does not yet mend;
* the clock window: the routed top reads 487.0 to 557.3 ps, the hub's earliest registers 28 ps short of 515 ps, and each slice's own tree spans 51 to 54 ps against 45, which needs the slice's tree built again;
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
| `make flat-timing`, `make clock-table`, `make cell-share`, `make view-share` | flat timing of both netlists with each copy's parasitics, the clock table of the trunk and the nine regions, the SLVT share with the L's utilization, and the slice views' early derate against the routed slice (doc/checks.rst) |
| `make scan-flush`, `make xprop`, `make sim-selftest` | the scan flush of every chain at 100 MHz and the four-state Icarus run on the final netlists (doc/gatesim.rst) |
| `make checks-selftest` | the own timing and share scripts failing on bad inputs |
| `make check-floorplan` | the floorplan script on both placed levels |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS is signed off. The own scripts stand beside it for what it does not judge (flat timing, the clock table against the plan's targets, the scan flush), and none of them re-checks what it checks. `make signoff` stops at detailed routing while the router leaves violations. A pass may route for a fixed number of iterations (FLOW_DROUTE_ITERATIONS, with FLOW_ROUTE_DIRTY=1 to go on with violations), outside make. The slice's detailed route takes about an hour at 8 threads and the top's longer, so `make signoff` from an empty `build/` takes most of a session.

Results go to `build/`, which is not committed. `runs/` keeps the table of runs and a short record of each run that decided something.
