# Rampion-SRA

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state, answers host snoops from that copy, parks the device's written-back dirty lines in a 16 KiB buffer and forwards them to the host, and passes snoops to lines that the device holds on to the device cache. It is built in ASAP7 at 1.125 GHz as one top level, `rampion`, and one hardened set slice, `rampion_slice`, placed eight times, with 29 SRAM macros.

![routed top of 090e434: cell pins, M6 and M7](runs/top-final.png)

The specification is in `doc/plan.rst` (units, pipeline, floorplan, clocks, resets, constraints, budgets) and `doc/interface.rst` (ports, registers and the outcome wherever requests meet). `doc/design_review.rst` keeps the review table and `doc/model.rst` the protocol models.

## Status

The design is not signed off. The slice signs off: its whole run (`signoff run signoff/rampion_slice.toml --record`, layout of 07aa640) says SIGNOFF PASS with 27 checks, recorded in `runs/signoff.csv`. The top of the current RTL is routed with no violations (layout of 090e434). Its first whole sign-off run had passed or left open every group but drc, which was still running at this commit (see below and `signoff/pending`).

Four RTL changes were made after the freeze, each with the run that called for it: each slice's reset copy stands on its own (57a45d0), the device snoop channel has a register stage in the top ahead of each slice's staging (260a0af), the slices' configuration copies follow the core copy one cycle later with no load enable (74f5976), and the crossbar's snoop and local request channels pass one register stage per leg (the commit after 8ff7c5f), which makes a snoop response 11 core cycles and the first dirty beat 13. The last three came from the top's timing (runs/top-pipeline), and their review rows are T1, T2 and C1 to C5 in `doc/design_review.rst`. The top with the leg stage is now routed (below). The bench was changed twice: to drive hsnp after the model call, around a Verilator 5.046 fault (67dbe47), and to hold lsnp low while every slice sends device snoops (260a0af).

The top of the current RTL was laid out again in `build/rampion_s` (runs/top-closure). Its global route had overflowed by one track in every column of M5 straps across the long strip and where the short strip's buses enter the hub beside the register files. With the long strip's rails fed every 10.8 um beyond the gate cluster, that strip 28 um wide and 16 um between the register files and the hub's edge, the first global route ended with no overflow after 11 rounds, and the stage at +14.7 ps setup and +11.6 ps hold. Detailed routing ended with no violations after 8 iterations (84 minutes), and the ECO stage left -3.5 ps setup at SS and +4.9 ps hold at FF. In sign-off's whole run on it, slack fails on that one endpoint (-3.5 ps, a configuration copy across the hub), electrical on 3 long nets (worst 369.7 ps against 320), and ir on VSS (2.54% against 2%, by the gate cluster), and structure, crossings, lvs, equiv, rtl, clocks, routing, power, gatesim, bench, coverage and mutants pass. The drc group had not finished at this commit.

The trunk now also trims its chains below one delay stage by sizes and balances the hub regions' leaves (9fcc3de). On the placement of `rampion_s` the tree stage then puts every hub register at 530.6 to 542.1 ps, the memories at 537.2 to 540.1 ps and the slice pins at 393.0 to 397.0 ps (SS, no derate), where the routed top above, built before it, reads 474.9 to 568.4 ps in the clock table. A top with the new trunk had not been routed at this commit.

Hold and slew misses left after routing are now mended on the routed database by an ECO stage of the flow (runs/top-eco). On the first routed top it took hold from -13.9 and -7.4 ps (SS and FF) to +5.1 and +2.7 ps and the slew misses from 16 to none, with no router violation, as sign-off's slack, electrical and routing groups confirmed. On the current top it mended hold (-3.7 to +4.9 ps at FF) but not three long nets' slew, which upsizing does not cure.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk / link_clk / apb_clk | 1.125 GHz / 1.0 GHz / 100 MHz | constrained at 888.8 / 1000 / 10000 ps in both levels' SDC | both levels' SDC, 6c0e3ef |
| slice WNS at SS (5% OCV, scan, uncertainty) | 0 | +20.3 ps setup, +11.2 ps hold at FF, on the extracted layout (sign-off) | slice sign-off, 07aa640 |
| top WNS at SS | 0 | -3.5 ps setup (one endpoint), hold met at every corner, on the extracted layout (sign-off); flat timing -23.3 ps into u_slice3/fill_in_slot[0]; missed | sign-off's whole run and flat timing on the layout of 090e434, runs/top-closure |
| slice clock tree | within 45 ps inside the slice | insertion 160.1 ps at SS, skew 22.9 ps, clock slew 35.0 ps at TT (sign-off's figures) | slice sign-off, 07aa640 |
| core_clk sinks | 515 to 560 ps at SS without derate | 474.9 to 568.4 ps, 53.9 to 54.8 ps inside each slice, port registers up to 42.6 ps from their mean (clock table on the routed top of 090e434); with the trunk of 9fcc3de, 530.6 to 542.1 ps at the hub and slice pins at 393.0 to 397.0 ps at the tree stage, not yet routed; missed | clock table, runs/top-closure |
| link_clk insertion | at most 350 ps | 135.7 to 183.3 ps at the tree stage of the current top | runs/top-closure |
| global route overflow | none | slice 0; current top 0 after 11 rounds | runs/top-closure |
| detailed route | no violations | slice none; current top none after 8 iterations and none after the ECO stage; sign-off's routing group passes | runs/top-closure |
| slice cells (estimate) | 22,000 | 25,486 synthesized at REQ_DEPTH 8 (28,931 synthesized at 16), 27,036 placed cells on the routed layout | runs/slice-size, slice sign-off |
| top cells (estimate) | 14,000 | 24,445 synthesized, counting the 21 macro and slice instances as one cell each | top synthesis, 523f2f2 |
| macros | 29 | 29 (16 x 256x128, 8 x 256x64, 5 x 64x64) | top synthesis, 62390d2 |
| slice footprint | about 120 x 95 um, 53% | 131.3 x 95.0 um, 55.2% on the routed layout (sign-off's utilization) | slice sign-off, 07aa640 |
| L outline | about 660 x 530 um | 721.9 x 548.6 um with 28 um and 20 um trunk strips | runs/top-closure |
| SLVT share | at most 28% | 12.1% over the top and its eight slices (slice 12.7%, top 8.7%, fill and taps left out); the top's utilization over its L is 73.2% | `make cell-share` on the routed top of 090e434 |
| slice power and drop | drop at most 3% per rail | 20.2 mW, 0.18% drop (sign-off) | slice sign-off, 07aa640 |
| top drop | at most 2% (locked limit) | VDD within the limit, VSS 2.54% by the gate cluster (sign-off on the layout of 090e434); missed | runs/top-closure |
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

The top's whole run (`signoff run signoff/rampion.toml --record`) on the layout of 090e434 was still in its drc group at this commit, so it is neither finished nor recorded. Of its other groups, slack, electrical and ir are open as above, structure, crossings, lvs, clocks, routing, power and gatesim failed only because their pending rows were no longer needed (those rows are now removed), and the rest pass.

Every open item is a row in `signoff/pending` with its figure. Of the project's own scripts, the slice's scan flush passes on its routed netlist (4 chains of 1,038, 1,038, 1,038 and 1,037 flops in 1,294 shift cycles at 10 ns), and the top's passes on the routed netlist of 090e434 (35 chains, 5,165 shift cycles at 10 ns). On that top flat timing fails (-23.3 ps setup at SS into u_slice3, and in shift mode it finds no path through the slices' pins, which it counts as a failure), and so does the clock table (20 misses at SS). The four-state run passes on it (1,812 samples, none unknown), and the SLVT share is 12.1% over the top and its slices.

Open, each with its figure in `signoff/pending` or above:

* the top's setup (-3.5 ps on one endpoint) and three long nets over the slew limit after the ECO stage of 090e434. The stage now also sizes cells on small setup misses and repeats long nets with the strips under the slices closed to the global router; on a copy of that routed top it read +6.0 ps setup and no slew miss in sign-off's slack, electrical and routing groups (run top-eco), and no rebuilt top has confirmed it yet;
* the top's ground drop, 2.54% by the gate cluster at the inside corner, where the long strip's rails now meet the M5 straps every 10.8 um beyond the cluster;
* flat timing: -23.3 ps into the far slice S3, which the slice's views read as met, and the shift mode's missing paths through the slices' pins, not yet explained;
* the clock window on the routed top (474.9 to 568.4 ps, 54 ps inside each slice); the trunk of 9fcc3de closes it at the tree stage, and has not been routed;
* the drc group and the record of the top's whole run;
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
