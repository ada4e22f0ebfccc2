# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![first top routed without violations (RTL 260a0af)](runs/top-routed.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice signs off: its whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640) says SIGNOFF PASS with 27 checks, recorded in `runs/signoff.csv`. The top has no whole sign-off run on the current RTL yet (see below and `signoff/pending`).

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. No top has been laid out with the leg stage yet. The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

The top of the current RTL, with the crossbar's leg stage, is placed (-0.9 ps at SS) and has its tree (-0.1 ps setup, +0.7 ps hold), and was not routed in this pass. The top of the RTL before it (74f5976, floorplan of 8b161d6) is placed (+1.2 ps at SS) and has its tree (+0.6 ps setup, +1.7 ps hold). Its global route keeps an overflow at the long strip's mouth, where the branches leave the gate cluster beside the device snoop channels into the hub, which is left to the detailed router, and the stage was stopped in hold repair, which had made no step in 45 minutes at the new 25 ps margin (runs/top-pipeline). A first top with the device snoop stage but without the configuration change (260a0af) was routed with no violations in detail, which the branches' new rule made possible, and run through sign-off's layout groups as a preview. It passed placement, structure, crossings, lvs, drc, routing, power (83.0 mW), gatesim and the timing setup checks, and showed four problems that the current top shares or may share: the crossbar's channels into S3 miss by up to 164.8 ps in flat timing (review finding C2), the static drop reaches 13.8% at the hub's upper right against 2%, one clock pin's slew is 92.3 ps, and 16 pins exceed the slew limit.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | current RTL: -0.9 ps placed, -0.1 ps after the tree; RTL of 74f5976: +1.2 ps placed, +0.6 ps after the tree; first routed top (260a0af): -88.2 ps on its extracted layout, -164.8 ps in flat timing into S3; missed | runs/top-pipeline |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate | hub 524.8 to 558.5 ps, slice sinks 521.2 to 544.8 ps with the slice's 171 ps, at the tree stage of the top of 74f5976 (trunk script's figures); not measured on a routed top | runs/top-pipeline |
| link_clk insertion | at most 350 ps | 118.7 to 147.6 ps at the tree stage of the top of 74f5976 | runs/top-pipeline |
| global route overflow | none | slice 0, top 107 after 15 rounds on the top of 74f5976 (M6 82, M7 22), left to the detailed router; 0 on the first routed top | runs/top-pipeline |
| detailed route | no violations | slice none; top of 74f5976 not finished; first routed top (260a0af) none after 28 iterations | runs/top-pipeline |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,445 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 523f2f2 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 545.4 um with 25 um and 20 um trunk strips | runs/route-congestion |
| SLVT share | at most 28% | slice 12.0% at global route and top 7.5% at placement (the flow's figures, with fill and taps counted); not measured on the routed databases of this pass | `scripts/cell_share.py` |
| slice power and drop | drop at most 3% per rail | 20.2 mW, 0.18% drop (sign-off) | slice sign-off, 07aa640 |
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
| antenna, frozen, rebuilt, levels, goals, faults | not applicable (the kit has no antenna rules; nothing is frozen, rebuilt, planted or bounded) |

The top has no whole run on the current RTL. The preview of the first routed top is in runs/top-pipeline, and each failure is a row in `signoff/pending`.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts, the slice's scan flush passes on its routed netlist (4 chains of 1,038, 1,038, 1,038 and 1,037 flops in 1,294 shift cycles at 10 ns). On the first routed top (260a0af) the top's scan flush passed (35 chains, 4,956 shift cycles) and so did the four-state run (1,812 samples, none unknown), and flat timing failed as described above. The clock table, the SLVT share and those scripts have not run on a routed top of the current RTL.

Open, each with its figure in `signoff/pending` or above:

* the crossbar's snoop and local request channels into the far slices, which miss by up to 164.8 ps at SS in flat timing and now pass one register stage per leg in the RTL, which the floorplan fixes halfway along each strip; the top with it is placed and has its tree (-0.1 ps) but is not routed (review finding C2, runs/top-pipeline);
* the hub's static drop, 13.8% at the upper right against 2%, where the hub's current comes down through an M8 and M7 mesh of 43.2 um and 21.6 um pitch (up to 14.2 mA in one M8 segment); the grid over the hub needs a denser upper mesh;
* the overflow at the long strip's mouth, which the current top leaves to the detailed router;
* hold from the near slices' outputs into their free-placed channel registers (-48.2 ps at SS in flat timing), one clock pin's slew (92.3 ps at TT) and 16 pins over the slew limit, all on the first routed top;
* a repair stage on the routed database: this OpenROAD build's resizer stops with RSZ-0074 or crashes in the global router's callback on a routed database (runs/slice-full-route), so the flow repairs with margins at global route instead;
* the slice's size, 16% over its estimate at the least queue depth the requirements accept, which widens the slice to 131.3 um, and the wider trunk strips, which make the L 721.9 x 545.4 um against about 660 x 530 um;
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
| `make top-place` ... `top-gds` | the same for the top |
| `make slice-views` | the routed slice's abstract and its timing view at each corner, each corner in a session of its own |
| `make coverage`, `make coverage-selftest` | coverage of the bench's runs, and its check failing on bad inputs |
| `make flat-timing`, `make clock-table`, `make cell-share` | flat timing of both netlists with each copy's parasitics, the clock table of the trunk and the nine regions, and the SLVT share with the L's utilization (doc/checks.rst) |
| `make scan-flush`, `make xprop`, `make sim-selftest` | the scan flush of every chain at 100 MHz and the four-state Icarus run on the final netlists (doc/gatesim.rst) |
| `make checks-selftest` | the own timing and share scripts failing on bad inputs |
| `make check-floorplan` | the floorplan script on both placed levels |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS is signed off. The own scripts stand beside it for what it does not judge (flat timing, the clock table against the plan's targets, the scan flush), and none of them re-checks what it checks. `make signoff` stops at detailed routing while the router leaves violations. A pass may route for a fixed number of iterations (FLOW_DROUTE_ITERATIONS, with FLOW_ROUTE_DIRTY=1 to go on with violations), outside make. The slice's detailed route takes about an hour at 8 threads and the top's longer, so `make signoff` from an empty `build/` takes most of a session.

Results go to `build/`, which is not committed. `runs/` keeps the table of runs and a short record of each run that decided something.
