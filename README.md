# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of 3635503 after its second ECO pass (rampion_z2): cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off at this commit. The crossbar's ordering hold now waits only for a stuck local request to the snoop's own line, with lreq closed while it waits (9b66bda). Before that change a stream of local requests into one slice, or a local head waiting on a locked set, held every host snoop for as long as it lasted. The change is in the top's RTL. On it the bench passes (all 12 runs, 17 of 17 items, the crossings run now ending with the snoop hold cases, which fail on the crossbar before the change), and so do the mutant draw (26 of 30, 18 of 20 in control logic), coverage (100% of lines and branches), the survivor proofs and both protocol models. The slice is unchanged. It was built again from an empty `build/` and sign-off's whole run on it says SIGNOFF PASS with 28 checks, its figures equal to the recorded run's. The top's last final layout, of the flow of f9c7720, missed setup at SS by 7.8 ps on 8 endpoints launched by the staging merge's head valid (`u_egress.g_staging[1].u_staging.head_valid`), left hub_9 and hub_10 late so that the clock table at SS missed the window (core_clk to 565.3 ps against 560) and the derated skew (116.9 ps against 100), hung one link_clk synchronizer register on an upper tree net (82.2 ps of clock slew at TT against 60) and ended a scan chain on a synchronizer's first stage; sign-off's whole run on it (not recorded) said SIGNOFF FAIL on slack, clocks, crossings and record, with the other 26 groups passing (runs/crossbar-hold, Final stage and sign-off). The flow now mends the last three: the scan stitch finds every first stage (8640ac5), and the tree stage moves registers off the upper nets of every tree, giving one a driver of its own where the nearest leaf driver is beyond the leaf reach (4201320, 5f4518f). The ECO stage gained a launch step, which gives the register that launches a remaining miss a faster flop or a clock driver of its own (0ef8c34). The top was laid out again from placement at 0ef8c34, from an empty `build/` (the slice again signs off, 28 checks, record equal): placement +3.9 ps, tree -16.5 ps with the link synchronizer's register on its own driver, global route -15.7 ps with no overflow, detailed route with no violation, extraction -54.7 ps. Its first ECO pass (7,653 s) left -16.4 ps setup at SS, hold +7.2 ps at SS and +3.7 ps at FF, with hub_9 at 550.3 ps and hub_10 at 547.6 ps; every worst endpoint is again launched by the same head-valid register, whose fan-out (the pick, every staging's pop, the done queue and the message registers) lies across the egress (runs/crossbar-hold, Laid out again from placement). Its second pass (3,578 s) trimmed hub_9 and hub_10 to 540.2 and 537.1 ps and gave that register a clock driver of its own, and left -17.1 ps setup at SS (the done queue, same register), hold +7.1 ps at SS and +1.8 ps at FF, with no route violation. The final stage ran on it; the GDS, sign-off, the own scripts and the hand-off set were not run on this layout. The last layout that finished sign-off is `rampion_z2`, of the RTL of 66bbf2b, which has the bug. The top's figures below are those of the layout of the RTL before the change, unless a row says otherwise.

Before that change (66bbf2b), the design was signed off as the requirements count it: `make signoff`, run from a clean checkout with an empty `build/`, gives SIGNOFF PASS at both levels (slice 27 checks, top 30) and every one of the project's own scripts passes (runs/clean-build). That build rebuilt both levels byte for byte as the layouts that sign-off had passed stage by stage (slice 07aa640, top `rampion_z2`), apart from the dates that the GDS and SPEF writers stamp, and every figure of its top run equals the recorded run's. It ran as two invocations of make into one folder, since the first was stopped by the end of a session; the second went on at the first stage whose output was missing.

`make handoff` then wrote the hand-off set of both levels from that build, which does not hold the current crossbar (GDS, abstracts, timing models at SS, TT and FF, netlists, extractions, the constraints of each mode and the clock table) and its check passed (runs/handoff). The integration notes are in `doc/integration.rst`.

The slice's whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640, repeated on the GDS streamed again from the same database) says SIGNOFF PASS with 27 checks, and the top's whole run (`signoff run signoff/rampion.toml --record -j 12`, build folder `rampion_z2`, the layout of 3635503 after the ECO stage's second pass of a4e9c24) says SIGNOFF PASS with 29 checks; both are recorded in `runs/signoff.csv`. What stays open is held against the requirements, not against sign-off: the cell estimates and the outline (below, each with its row in `signoff/pending` or its figure), and the weaknesses listed under Sign-off.

The top's last layouts, each from the one before (runs/top-closure):

* `rampion_x` (d3b610a) gave each slice M6 and M7 straps of its own and the hub's far clock leaves a driver among their registers. Its whole sign-off run was OPEN on ir alone, VSS 2.09% at the clock root against the locked 2%, and the clock table missed the derated skew over all core_clk sinks at SS, 104.4 ps against 100, where the hub's chains and the slices' branches parted at the root and only 11.2 ps was credited.
* `rampion_y` (b662599) twins the M5 columns over the gate root; sign-off's ir group alone on it read VDD 1.30% and VSS 1.33%.
* `rampion_z` (3635503, from `rampion_y`'s placement) puts one delay stage and a second root-sized buffer behind the root buffer, ahead of the gates, so that every core_clk sink shares them and static timing credits their late less early arrival (17.8 ps). The clock table on it passes every target, but the ECO stage's reroute left setup at SS 0.5 ps short, into the enable register of slice gate 1.
* `rampion_z2` is `rampion_z`'s ECO database taken through a second pass of the stage (a4e9c24, runs/top-eco), which sized three buffers on that path: +2.9 ps setup at SS and +5.1 ps hold at FF after its reroute. Sign-off's whole run on it passes, and so does every one of the project's own scripts: flat timing in both modes at both corners (setup +2.9 ps at SS, hold +14.4 ps at SS and +5.1 ps at FF in func, +15.3 and +5.1 ps in shift), the clock table at SS and FF (core_clk 528.0 to 555.6 ps late without derate, 31.3 ps inside each slice, port registers 7.6 ps from their mean, derated skew 95.7 ps at SS and 97.1 ps at FF), the SLVT share (12.1%), the scan flush and the four-state run.

The signed-off top was built stage by stage from the databases of the layouts before it. `make -j2 signoff` on a fresh clone of b03ffb2, resumed at 941518b with no flow input changed, with an empty `build/` (runs/clean-build), gave every stage of both levels byte for byte, and sign-off's whole run on each level says SIGNOFF PASS: the slice's with 27 checks and the top's with 30 (its lock and record groups pass too; neither run recorded), and the own scripts' tables are byte for byte those of `rampion_z2`. The first ECO pass's database equals `rampion_z`'s, so the ECO steps added in a4e9c24 found nothing to act on there.

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | +2.9 ps setup at SS (u_control.config_changed to the enable register of slice gate 1), hold +15.3 ps at SS and +5.1 ps at FF; flat timing +2.9 ps setup, +14.4 ps hold at SS and +5.1 ps at FF in func, +15.3 and +5.1 ps hold in shift (sign-off's slack group passes in the whole run, 36 of 36); the top of 9b66bda (flow of f9c7720) misses by 7.8 ps at SS on 8 endpoints, hold +5.3 ps at SS and +5.6 ps at FF; laid out again from placement at 0ef8c34, -16.4 ps at SS after its first ECO pass and -17.1 ps after its second, hold +7.1 ps at SS and +1.8 ps at FF | sign-off and flat timing on `rampion_z2` (layout of 3635503, second ECO pass of a4e9c24), runs/top-closure; runs/crossbar-hold |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate; skew at most 80 ps in a slice and 100 ps over all core_clk sinks with the 5% derate | 528.0 to 555.6 ps late (hub 529.1 to 546.0 ps), 31.3 ps inside each slice (42.6 ps with derate), port registers 7.6 ps from their mean; derated skew over all sinks 95.7 ps at SS and 97.1 ps at FF, with 17.8 ps credited at the shared trunk stage (the routed top of d3b610a, without that stage, read 104.4 ps at SS); the top of 9b66bda (flow of f9c7720) 515.9 to 565.3 ps, derated skew 116.9 ps at SS, each slice 31.3 ps inside | clock table on `rampion_z2`, runs/top-closure; clock table on the top of 9b66bda, runs/crossbar-hold |
| link_clk insertion | at most 350 ps | 132.2 to 163.3 ps at SS (clock table on `rampion_z2`) | runs/top-closure |
| global route overflow | none | slice 0; top of d3b610a 0, of b662599 0 (`rampion_y`) and of 3635503 0 (`rampion_z`, `rampion_z2`); top of 9b66bda with the current flow 0 | runs/top-closure, runs/crossbar-hold |
| detailed route | no violations | slice none; top of 3635503 none after 32 iterations and none after each ECO pass, where sign-off's routing, lvs and drc (803 of 4,015 windows) pass (`rampion_z2`); top of 9b66bda with the flow of f9c7720 none after 7 rounds and none after each ECO pass, where sign-off's routing, lvs and drc (803 of 4,015 windows) pass | runs/top-closure, runs/crossbar-hold |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,424 synthesized (sign-off's figure), counting the 21 macro and slice instances as one cell each; 24,943 in the flow's synthesis report at 9b66bda (24,445 by that report for the RTL before) | sign-off's whole run on `rampion_z2` and on the clean build; runs/crossbar-hold |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.1% over the top and its eight slices (slice 12.7%, top 9.0%, fill and taps left out); the top's utilization over its L is 73.2% | `make cell-share` on `rampion_z2` |
| slice power and drop | drop at most 3% per rail | 20.5 mW with the current bench's workload, 0.19% drop (sign-off) | slice sign-off, layout of 07aa640, repeated at this commit |
| top drop | at most 3% per rail (requirements); the locked limit is 2% | VDD 1.40% (at clock_trim_u_slice4_1), VSS 1.56% (at clock_trim_u_slice5_0), both in the gate cluster, in the whole run on `rampion_z2`; VDD 1.30%, VSS 1.33% on `rampion_y` without the shared stage (ir group alone); VDD 1.96%, VSS 2.09% and the slices 0.60 to 0.75% on d3b610a | sign-off, runs/top-closure |
| snoop_rate, local_rate, line_rate | 1.0 | 1.0, 1.0, 1.0 | bench run workload, `.ci/run` on a clean clone, a48e822 |
| snoop_latency | at most 14 core cycles | 11 with the leg stage (10 before) | bench run latency, a48e822 |
| dirty_latency | at most 18 core cycles | 13 with the leg stage (12 before) | bench run latency, a48e822 |
| bench | every run passes | all 12 runs pass (17 of 17 items), with the snoop hold cases in the crossings run | `.ci/run` on a clean clone, a48e822 |
| coverage | 90% of lines and branches | 100% and 100% (Verilator's count, 215 and 358 points) | `.ci/run` on a clean clone, a48e822 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `.ci/run` on a clean clone, a48e822 |
| protocol models | pass, each under 5 minutes | messages 3.4 M states in 157 s, pipeline 8.7 M states in 172 s | `make model` on the models of 9b66bda |

### Sign-off

| check | slice | top |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass | pass |
| size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions | pass | pass (drc on 803 of the die's 4,015 windows) |
| levels, goals | not applicable | pass |
| antenna, frozen, rebuilt, faults, record | not applicable (the kit has no antenna rules; nothing is frozen, rebuilt or planted; the runs wrote their figures) | not applicable |

The top's whole run (`signoff run signoff/rampion.toml --record -j 12`, build folder `rampion_z2`, layout of 3635503 with the second ECO pass of a4e9c24, recorded in `runs/signoff.csv`) says SIGNOFF PASS: 29 groups pass, and frozen, antenna, rebuilt, faults and record are not applicable. Slack passes in both modes at SS, TT and FF (36 of 36 items; setup +2.9 ps at SS, hold +5.1 ps at FF), clocks passes 22 of 22 (registers' clock slew at TT at most 51.4 ps, core_clk port registers 8.0 ps from their mean at SS), ir reads VDD 1.40% and VSS 1.56% against the locked 2%, lvs and routing find no open, short or rule violation, and drc passes on 803 of the die's 4,015 windows (its note: 291,187 markers lie in 19 rules that stock blocks break too, which it does not judge). The whole run before it, on `rampion_x` (d3b610a), was OPEN on ir (VSS 2.09%).

The project's own scripts on the flow's final netlists and extractions of `rampion_z2` (`make flat-timing`, `clock-table`, `cell-share`, `scan-flush`, `xprop`) all pass, with the figures in the table above; the scan flush takes 35 chains through 5,165 shift cycles at 10 ns (the slice's own, 4 chains in 1,294 cycles), and the four-state run 1,812 samples, none unknown. The slice's views' early derate of 0.82 stands under the routed slice's lowest early share (0.824 at SS, 0.856 at FF; the slice is unchanged since it signed off).

Open against the requirements, each with its figure in `signoff/pending` or here:

* the top of the current RTL (row `top_layout` in `signoff/pending`): its final layout of f9c7720 misses setup at SS by 7.8 ps on the staging merge's head-valid paths, leaves hub_9 and hub_10 late (core_clk to 565.3 ps, derated skew 116.9 ps), has one link_clk register's clock slew at 82.2 ps at TT and ends a scan chain on a synchronizer's first stage, so it is not signed off, and the hand-off set is that of the layout before; the layout from placement at 0ef8c34, with the last two mended in the flow, misses setup at SS by 17.1 ps after its second ECO pass on paths from the same register;
* the slice's size, 16% over its estimate at the least queue depth the requirements accept, which widens the slice to 131.3 um, and the wider trunk strips, which make the L 721.9 x 548.6 um against about 660 x 530 um; the top, 24,424 synthesized cells against 14,000;
* the locked cell limits of both levels (44,000 and 28,000) are twice the requirements' estimates (22,000 and 14,000), and the locked drop limits (2% at the top, 1% in the slice) are stricter than the requirements' 3% per rail; the figures above are held to the requirements' estimates and to the locked drop limits.

Weaknesses, not counted by any check:

* the regional gates' clock pins, on the shared stage's net, read 54.1 to 78.9 ps of clock slew at TT in a look outside the flow (OpenSTA with the TT libraries on the flow's extraction of `rampion_z2`), four of them (slice gates 0, 1, 4 and 5) over the 60 ps that sign-off holds registers to; `rampion_x`, with the root buffer driving them, read 50.2 to 58.1 ps. Sign-off's clock slew item counts the 5,701 registers and does not take these pins, and no SDC of the project limits clock slew. The cause is the resistance of the shared stage's routed net (850 to 1,056 ohm to those four gates, 310 to 494 ohm to the rest). A probe that gave the gates a driver of their own on the routed top brought them to 38.0 to 42.2 ps but took the derated skew over core_clk sinks to 112.2 ps against 100, so the fix has to keep the shared net and lay out its loads anew in the tree stage, which needs the top laid out again from the tree (runs/top-closure);
* whether a local request counts as earlier or later than a snoop is decided at the snoop's ingress read, which the ports do not show while snoops wait for credits, so the bench accepts either outcome there (design review H4); the snoop hold cases' own weaknesses are in doc/verification.rst, among them a mutant of the lreq close that no run kills;
* the top's setup margin at SS is 2.9 ps, on the one gate-enable path above, after two ECO passes; the first pass's reroute had cost that path 8.6 ps and the second 3.7 ps;
* mutants: sign-off's mutant group passes (26 of 30, 18 of 20 in control logic), and the six survivors are those listed in doc/verification.rst, with the reason each changes nothing that the interface manual specifies. `make formal` proves survivor 101 equivalent to the design with nothing assumed beyond reset, and survivor 106 only under the unproven assumption that no slot is parked twice.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator, SymbiYosys with Yices and Z3, and the OpenROAD flow's asap7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`). `make model` also needs Rumur (Debian package `rumur`).

The test command, which CI runs from a clean checkout:

    .ci/run

It runs `make ci`: `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design` on the slice, line and branch coverage of the bench (`make coverage`, which fails under 90%), the survivor proofs (`make formal`), the slice's flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed slice and on the top's synthesized netlist, and `scripts/check_floorplan.py`, which holds the placed slice and the flow's settings to the floorplan targets.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the slice and then on the top, and the project's own scripts |
| `make model` | both Murphi models, under five minutes each, outside CI |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-gds` | the slice through each stage, each restarting only when its inputs' content changed |
| `make top-place` ... `top-gds` | the same for the top, with `top-eco` between `top-route` and `top-final`: the two passes of the ECO stage on the routed database (runs/top-eco) |
| `make slice-views` | the routed slice's abstract and its timing view at each corner, each corner in a session of its own |
| `make coverage`, `make coverage-selftest` | coverage of the bench's runs, and its check failing on bad inputs |
| `make flat-timing`, `make clock-table`, `make cell-share`, `make view-share` | flat timing of both netlists with each copy's parasitics, the clock table of the trunk and the nine regions, the SLVT share with the L's utilization, and the slice views' early derate against the routed slice (doc/checks.rst) |
| `make scan-flush`, `make xprop`, `make sim-selftest` | the scan flush of every chain at 100 MHz and the four-state Icarus run on the final netlists (doc/gatesim.rst) |
| `make checks-selftest` | the own timing and share scripts failing on bad inputs |
| `make formal` | the proofs for mutant survivors 101 and 106, and a behaviour-changing mutant of each that must give a counterexample (doc/verification.rst) |
| `make check-floorplan` | the floorplan script on both placed levels |
| `make top-views` | the routed top's abstract and its timing model at each corner, each corner in a session of its own |
| `make handoff`, `make handoff-selftest` | the hand-off set in `build/handoff/` (both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of each mode written by OpenSTA, and the clock table, with a manifest), checked for ports that agree between netlist, abstract and models; and that check failing on broken copies (doc/integration.rst) |

The sign-off command is the project's sign-off, and only its SIGNOFF PASS is signed off. The own scripts stand beside it for what it does not judge (flat timing, the clock table against the plan's targets, the scan flush), and none of them re-checks what it checks. `make signoff` stops at detailed routing while the router leaves violations. A pass may route for a fixed number of iterations (FLOW_DROUTE_ITERATIONS, with FLOW_ROUTE_DIRTY=1 to go on with violations), outside make. The slice routes at 8 threads and the top's detailed route and ECO passes at 12, and `make signoff` from an empty `build/` takes about six hours on 15 cores, most of a session.

Results go to `build/`, which is not committed. `runs/` keeps the table of runs and a short record of each run that decided something.
