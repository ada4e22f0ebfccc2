# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of 893758d after its second ECO pass: cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off at this commit. The top holds the crossbar's ordering hold as it now stands, waiting only for a stuck local request to the snoop's own line, with lreq closed while it waits (9b66bda); the bench passes on that RTL (all 12 runs, 17 of 17 items, the crossings run ending with the snoop hold cases), and so do the mutant draw (26 of 30, 18 of 20 in control logic), coverage (100% of lines and branches), the survivor proofs and both protocol models.

The slice is that of 07aa640, built again from an empty `build/` at c8fe4cc (its inputs have not changed since); sign-off's whole run on it then said SIGNOFF PASS with 28 checks, its figures equal to the recorded run's. The top was laid out from placement with the flow of 893758d (runs/crossbar-hold, Split far leaves and the corner balance): the staging head-valid registers, which launch the egress's pick, hang on a chain of their own aimed 10.5 ps under the window's middle, a far leaf's registers are split into groups within the leaf reach, and the ECO stage's chain trim ends with a corner balance of the derated skew at SS and FF. After its second ECO pass it reads +5.1 ps setup at SS and +4.2 ps hold at FF with no route violation. Sign-off's whole run on it (`signoff run signoff/rampion.toml --record -j 12`, not recorded) says SIGNOFF FAIL on two groups and passes the other 28, slack, clocks, ir, drc and lvs among them. Levels fails because the top's GDS stage streamed the slice's GDS again from the same database (its rule goes by dates, and the checkout was laid anew), so no sign-off run of the slice had judged those bytes, and without that run the power group counts the slices as nothing (84.8 mW). Record fails because a run with `--record` compares no figure, so its two pending rows had nothing under them; the figures it wrote were not kept, since the run did not pass. What remains is the slice's whole run on the GDS as it now stands and then the top's whole run with `--record`, which `make signoff` runs in that order.

The hand-off set (`make handoff`: GDS, abstracts, timing models at SS, TT and FF, netlists, extractions, the constraints of each mode and the clock table) was written from this layout and its check passes (20 files); it comes from a layout that is not yet signed off. The integration notes are in `doc/integration.rst`.

The layouts before this one, and what each decided, are in `runs/` (the table in `runs/index.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | +5.1 ps setup at SS, hold +12.1 ps at SS and +4.2 ps at FF (sign-off's slack group, 36 of 36 items, whole run not a pass); flat timing +5.8 ps setup, +10.2 ps hold at SS and +4.2 ps at FF in func, and passes in shift | sign-off and flat timing on the top of 893758d, runs/crossbar-hold |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate; skew at most 80 ps in a slice and 100 ps over all core_clk sinks with the 5% derate | 519.8 to 545.8 ps late, 31.3 ps inside each slice (42.6 ps with derate), port registers 11.0 ps from their mean; derated skew over all sinks 91.6 ps at SS and 90.0 ps at FF, with 17.2 ps credited at the shared trunk stage; latest derated arrival 573.1 ps at SS | clock table on the top of 893758d, runs/crossbar-hold |
| link_clk insertion | at most 350 ps | 136.5 to 170.2 ps at SS | clock table on the top of 893758d |
| global route overflow | none | slice 0; top 0 | runs/crossbar-hold |
| detailed route | no violations | slice none; top none after 8 rounds and none after each ECO pass, where sign-off's routing, lvs and drc (803 of the die's 4,015 windows) pass | runs/crossbar-hold |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,922 synthesized (sign-off's figure), counting the 21 macro and slice instances as one cell each | sign-off's whole run on the top of 893758d |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.1% over the top and its eight slices (slice 12.7%, top 8.6%, fill and taps left out); the top's utilization over its L is 73.2% | `make cell-share` on the top of 893758d |
| slice power and drop | drop at most 3% per rail | 20.5 mW with the current bench's workload, 0.19% drop (sign-off) | slice sign-off, layout of 07aa640, repeated at this commit |
| top drop | at most 3% per rail (requirements); the locked limit is 2% | VDD 1.53%, VSS 1.56% in the whole run | sign-off on the top of 893758d |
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

The top's whole run (`signoff run signoff/rampion.toml --record -j 12`, build folder `rampion`, the layout of 893758d after its second ECO pass, recorded in `runs/signoff.csv`) says SIGNOFF FAIL: levels and record fail, for the reasons given under Status, and the other 28 groups pass (frozen, antenna, rebuilt and faults are not applicable). Slack passes in both modes at SS, TT and FF (36 of 36 items; setup +5.1 ps at SS, hold +4.2 ps at FF), clocks passes 22 of 22, ir reads VDD 1.53% and VSS 1.56% against the locked 2%, lvs and routing find no open, short or rule violation, and drc passes on 803 of the die's 4,015 windows. The last run that passed and is recorded is that of `rampion_z2`, of the RTL of 66bbf2b, before the crossbar's line hold.

The project's own scripts on sign-off's netlists and extractions of that layout all pass: flat timing in both modes at both corners, the clock table at SS and FF (figures in the table above), the SLVT share, the view share, the scan flush (35 chains, 5,165 shift cycles at 10 ns) and the four-state run (1,812 samples, none unknown), and `make checks-selftest` and `make sim-selftest` see each check fail on its broken input. The slice's views' early derate of 0.82 stands under the routed slice's lowest early share (0.824 at SS, 0.856 at FF; the slice is unchanged since it signed off).

Open against the requirements, each with its figure in `signoff/pending` or here:

* the top's sign-off: its whole run on the layout of 893758d fails levels and record (above), so the design is not signed off, the record's synthesized cells and wire length stay in `signoff/pending` with their figures, and the delivered hand-off set comes from that layout before it is signed off;
* the slice's size, 16% over its estimate at the least queue depth the requirements accept, which widens the slice to 131.3 um, and the wider trunk strips, which make the L 721.9 x 548.6 um against about 660 x 530 um; the top, 24,922 synthesized cells against 14,000;
* the locked cell limits of both levels (44,000 and 28,000) are twice the requirements' estimates (22,000 and 14,000), and the locked drop limits (2% at the top, 1% in the slice) are stricter than the requirements' 3% per rail; the figures above are held to the requirements' estimates and to the locked drop limits.

Weaknesses, not counted by any check:

* the regional gates' clock pins, on the shared stage's net, read 54.1 to 78.9 ps of clock slew at TT in a look outside the flow (OpenSTA with the TT libraries on the flow's extraction of `rampion_z2`, the signed-off layout of 3635503), four of them (slice gates 0, 1, 4 and 5) over the 60 ps that sign-off holds registers to. That look was not repeated on the current layout, whose trunk and gate cluster the tree stage builds the same way. Sign-off's clock slew item counts the 5,701 registers and does not take these pins, and no SDC of the project limits clock slew. The cause is the resistance of the shared stage's routed net (850 to 1,056 ohm to those four gates on `rampion_z2`). A probe that gave the gates a driver of their own on that routed top brought them to 38.0 to 42.2 ps but took the derated skew over core_clk sinks to 112.2 ps against 100 (runs/top-closure);
* whether a local request counts as earlier or later than a snoop is decided at the snoop's ingress read, which the ports do not show while snoops wait for credits, so the bench accepts either outcome there (design review H4); the snoop hold cases' own weaknesses are in doc/verification.rst, among them a mutant of the lreq close that no run kills;
* the top's setup margin at SS is 5.1 ps after two ECO passes, and hold at FF 4.2 ps; the first pass's reroute of 440 nets cost setup 14.7 ps and hold 6.4 ps, which the second pass mended;
* the early registers' chain read about 60 ps slower on the global route's estimate than at the tree stage, and the ECO's trim could bring it only to 531.4 ps of its 527 ps goal, its last flavours used; the tree stage times the chains on placement estimates, so the ECO trim carries that gap;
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
