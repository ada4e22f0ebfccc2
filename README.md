# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![top level after the first detailed route](runs/top-route.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice is routed without violations and a whole sign-off run on it says SIGNOFF OPEN, with 25 checks passed and two open: setup -4.4 ps at SS on one endpoint, and 23 scan-enable pins over the slew limit after routing (runs/slice-full-route, recorded in `runs/signoff.csv`). The top was placed, given its tree and routed globally again from the frozen RTL with wider trunk strips and a rebuilt clock trunk (runs/route-congestion, runs/clock-chains). Its detailed route fell from 13,347 violations to 119 in 12 iterations and then stalled, and was stopped, so the top has no sign-off run on this pass's layout. Of the 119, 21 are M6 Rect Only where the trunk branches' double-width rule (64 nm) meets M6 and M7, whose width table allows only 32, 160, 288, 416 and 544 nm. It misses timing by 177.2 ps at SS at global route, on the device snoop staging, which placement puts out along the strips while its merge onto lsnp sits in the hub.

The RTL froze at 98ee463 (runs/rtl-freeze). One change has been made since, with its reason from the top's tree-stage report: each slice's reset copy stands on its own and resets that slice's configuration copy (57a45d0). The bench was changed once since, to drive hsnp after the model call, around a Verilator 5.046 fault that folded a netlist gate to 0 in the gate-level workload (67dbe47).

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | at least -44 ps before routing | +1.8 ps placed, +7.5 ps after the tree, +39.6 ps at global route (repaired with 40 ps in hand), -4.4 ps on the extracted layout (one endpoint) | runs/slice-full-route, 2002aad |
| top WNS at SS | at least -44 ps before routing | -2.0 ps placed, -76.6 ps after the tree, -177.2 ps at global route (TNS -9,788.8 ps), all but a few paths from the device snoop staging into the lsnp port register; missed | runs/route-congestion, 2002aad |
| slice clock tree | within 45 ps inside the slice | mean insertion 159.8 ps at SS, skew 22.8 ps, clock slew 40.0 ps at TT, on the extracted layout (sign-off's figures) | runs/slice-full-route |
| core_clk sinks | 515 to 560 ps at SS without derate | hub 520.7 to 556.4 ps, slice sinks 530.6 to 555.7 ps with the slice's 171 ps, at the tree stage (trunk script's figures); 424 of 4,337 hub sinks outside the window after global route | runs/clock-chains |
| link_clk insertion | at most 350 ps | 118.0 to 142.5 ps at the tree stage | runs/clock-chains |
| global route overflow | none | slice 0, top 0 | runs/route-congestion |
| detailed route | no violations | slice none, in 21 iterations of about an hour in all; top 119 after 12 iterations, stalled and stopped | runs/slice-full-route, runs/route-congestion |
| slice cells (estimate) | 22,000 | 25,486 synthesized, 27,660 at global route, at REQ_DEPTH 8 (28,931 synthesized at 16) | runs/slice-size, runs/slice-full-route |
| top cells (estimate) | 14,000 | 22,992 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 57a45d0 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 54.8% on the routed layout (sign-off's utilization) | runs/slice-full-route |
| L outline | about 660 x 530 um | 721.9 x 545.4 um with 25 um and 20 um trunk strips; 74.1% used over the L at global route (the flow's figure), not yet measured on a routed top | runs/route-congestion |
| SLVT share | at most 28% | slice 11.4% on its routed layout and top 7.1% at global route (the flow's figures, with fill and taps counted); 12.1% of the whole design's standard cells without taps and fill on the first pass's final databases | `scripts/cell_share.py`, first pass |
| snoop_rate, local_rate, line_rate | 1.0 | 1.0, 1.0, 1.0 | bench run workload, 2002aad |
| snoop_latency | at most 14 core cycles | 10 | bench run latency, 2002aad |
| dirty_latency | at most 18 core cycles | 12 | bench run latency, 2002aad |
| bench | every run passes | all 12 runs pass (17 of 17 items) | `.ci/run` on a clean clone, 2002aad |
| coverage | 90% of lines and branches | 100% and 100% (Verilator's count, 211 and 354 points) | `.ci/run` on a clean clone, 2002aad |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `.ci/run` on a clean clone, 2002aad |
| protocol models | pass, each under 5 minutes | messages 3.4 M states in 180 s, pipeline 8.7 M states in 252 s | `make model`, 5cd1629 |

### Sign-off

The slice's whole run (`signoff run signoff/rampion_slice.toml --record`, on the layout of 2002aad) says SIGNOFF OPEN. The top's run is described under Status.

| check | slice |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions | pass (power 19.3 mW, drop 0.17%) |
| slack | open: setup -4.4 ps at SS on 1 of 8,578 endpoints, hold +5.5 ps |
| electrical | open: 23 pins over the 320 ps slew limit at SS, worst 357.6 ps, on scan enable pins |
| antenna, frozen, rebuilt, levels, goals, faults | not applicable (the kit has no antenna rules; nothing is frozen, rebuilt, planted or bounded) |

The top's last sign-off run is the first pass's, on a layout of the RTL before the freeze with an unfinished route (runs/top-clock). Its failures and what has changed since are rows in `signoff/pending`: the unread APB and local-request bits and the scan_in crossings are now listed in the configuration, and the gate-level workload failure came from a Verilator fault that the bench now avoids. None of that has been confirmed by a run on a routed top yet.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts: the slice's scan flush passes on its routed netlist (4 chains of 1,038, 1,038, 1,038 and 1,037 flops in 1,294 shift cycles at 10 ns). Flat timing, the clock table, the SLVT share, the four-state run and the top's scan flush need the routed top and were not run on this pass.

Open, each with its figure in `signoff/pending` or above:

* the top's setup on the device snoop channel, which crosses about 450 um in one cycle: with the staging out along the strips it misses by 76.6 ps after the tree, with the staging fixed in the hub by 87.8 ps on the far slice's outputs instead, so the channel needs a register stage and credits for it, an RTL change not yet made (runs/route-congestion);
* the trunk branches' non-default rule, whose double width (64 nm) is not a width that M6 and M7 allow, which left the top's detailed route stalled at 119 violations;
* a repair stage on the routed database, for the slice's last endpoint and its scan-enable slew: this OpenROAD build's resizer stops with RSZ-0074 or crashes in the global router's callback on a routed database (runs/slice-full-route);
* buffer banks 0 and 3 of the top arrive about 40 ps late after global route, behind the first hop from the gate cluster (runs/clock-chains);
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
