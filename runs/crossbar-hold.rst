Top laid out again for the crossbar's line hold
================================================

The crossbar's ordering hold now waits only for a stuck local request to the snoop's own line, with lreq closed while it waits (9b66bda). That changes the top's RTL, so the top was laid out again from synthesis, with the flow of 66bbf2b up to global routing and the routing changes of 47e5fb6 and a48e822. The build folder began empty, so the slice was built again too, from inputs unchanged since it signed off.

Synthesis
---------

The flow's synthesis report counts 24,943 cells, against 24,445 for the RTL before. The line compare is two 42-bit equality compares and a few gates, about a hundred cells, and ABC mapped the rest of the top differently around it, which accounts for the remainder: AO21 and AOI21 cells rose from 3,104 to 3,902 and XNOR2 from 232 to 293, buffers from 1,994 to 2,082. The bench and the mutant draw on this RTL are in the verification notes.

Slice
-----

The slice's stages took 44 minutes to its views at 8 threads. Sign-off's whole run on it (``signoff run signoff/rampion_slice.toml``, not recorded) says SIGNOFF PASS with 28 checks: its lock group passes (2 of 2) and its record group (20 of 20) finds every figure equal to the recorded run of 07aa640 (setup +20.3 ps, hold +11.2 ps, 25,486 synthesized cells, 20.5 mW).

Top stages
----------

Each stage of the top ran at the committed script of its time: floorplan to global route at the flow of 66bbf2b, whose inputs 9b66bda does not change apart from the RTL, and the detailed route at 47e5fb6 (12 threads) and then at a48e822 (40 rounds and a retry). Slack is at SS with 5% OCV, on ideal clocks at placement and propagated clocks afterwards, hold at FF.

============== ======== ============== ============== ============= =============================================
stage          time (s) setup WNS (ps) setup TNS (ps) hold WNS (ps) notes
============== ======== ============== ============== ============= =============================================
floorplan      24
grid           165
placement      652      +3.9           0.0            -7.9          73.0% of the L, no overflow in the estimate
tree           944      -16.5          -126.9         +5.5          worst paths into the response egress's stagings
global route   2,585    -46.5          -1,691.7       -4.7          no overflow; 1,629 slew buffers, 605 resizes
                                                                    and 109 buffers for setup, 1,553 hold buffers
============== ======== ============== ============== ============= =============================================

The worst paths after global route run from u_egress.g_staging[1]'s head valid into the egress message registers (message_addr, beat_word, done_queue), the staging merge that the layouts before also closed only after routing and the ECO stage. No path through the crossbar's new line compare is among the 30 worst endpoints after the tree, and the crossbar does not appear among the worst paths at global route.

Detailed route
--------------

The first detailed route ran the stage of 47e5fb6, 64 rounds at 12 threads. Its violation count fell to 3 at the 28th round and stayed there to the 40th, where the run was stopped (51 minutes)::

    15195 2962 2037 288 207 163 161 117 117 117 57 46 46 15 15 15 11 11 9 9 6 6 4 4 4 4 4 3 3 3 ...

The stage of a48e822 stops the router at 40 rounds and then routes the nets named at each violation left afresh, at most twice. Its route repeated the first run's counts round for round up to the 40th, as a fixed thread count should. The router's report then named two nets at the three violations, all Metal Spacing against an obstruction on M4 and M5::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net11833
        bbox = (151.3280, 123.0000) - (151.3370, 123.0400) on Layer M4
    ...
        bbox = (151.2720, 123.0400) - (151.3280, 123.1550) on Layer M5

The obstruction is the notch, which covers x >= 151.328 um, y >= 123.040 um on every layer, and the violations sit at its corner, the L's inside corner. Both nets come from slew buffers that placement put at the right edge of the vertical leg (``place11833`` at y = 162.0 um and ``place11689`` at y = 231.1 um) and run down that edge and round the corner into the long strip (loads at x = 159 to 172 um, y = 116 to 122 um). With their wires removed the router's retry began at 27 violations and held 7 from its 9th to its 17th round, so the run was stopped there, unfinished (the stage would have failed). No top of the RTL before had a net round that corner.

Not run: the ECO passes, the final stage, GDS, sign-off and the own scripts on this top, so no figure of a routed top of 9b66bda exists. The layout that signed off (``rampion_z2``, and the build from a clean checkout) is of the RTL of 66bbf2b.

The notch corner
----------------

Every route from that global route stuck at the same spot, so the attempts below looked for the cause there rather than in the router's settings. All ran at 12 threads.

A square kept out of M4 to M7 (58184f6). A 1 um square in the free corner, with M2 and M3 left open for the pins of the gate cluster's cells under it, converged far more slowly than the route without it and was stopped at its 14th round with 336 violations, where the route without it had 15::

    15440 3143 2392 542 484 471 470 470 432 423 413 411 369 336

The square was taken out again.

The notch's spacing. The notch is one obstruction on every layer, and a wide one, so the kit's spacing table on M4 and M5 asks 72 nm of a wire beside it where a wire beside a narrow shape needs 24 nm; the three violations of the first routes were a wire 40 nm under the notch's lower edge and a line end and a wire 45 and 56 nm from its left edge. ``flow/notch_tracks.tcl`` covers the M4 and M5 tracks inside that distance, 0.9 um along each edge from the corner, with narrow obstructions one wire wide, and the line ends that meet an edge with a narrow strip across the tracks, during the detailed route and the ECO's route only. From the same global route the router then converged sooner, but stuck again from its 29th round, now with 2 shorts on M2 and M3 in the cell-free window at the corner (nets ``_04046_``, ``clknet_leaf_14_clock_hub_tap_3`` and ``net15467``)::

    15161 2832 2018 272 53 28 18 18 5 5 5 5 5 4 4 4 4 4 4 4 4 4 4 4 4 4 3 3 3 2 2 2 2 2 2 ...

The retry of a48e822 on those three nets began at 34 and held 5 from its 4th to its 7th round, and the run was stopped.

Ripping the window's nets. A mend that took the wires of the 64 nets whose guides pass that window, after the same 40 rounds, began at 578, held 8 from its 17th round and 7 from its 30th, and was stopped in its second pass. A probe showed why it could not help: an incremental global route started from a database read from disk holds no usage and rerouted no net whose pins stayed (GRT-0009, rerouting 0 nets), so the 64 nets came back on the same guides.

The cause. The vertical leg's rows end 0.29 um short of the notch's left edge, and the long leg's last full row 0.19 um under its lower edge, so a cell-free strip runs along each notch edge. The nets that run down the one and along the other all turn in the gcells at the corner, and the guides put more of them there than the corner's tracks hold once the notch's spacing is kept. The fix therefore belongs to the global route.

A fresh global route ahead of the detailed route, with the four gcells at the corner obstructed on M3 to M5 and the cell-free window on M2, gave a detailed route with no violation after 21 rounds (40 minutes)::

    15015 2403 1824 216 117 95 93 93 12 12 12 4 4 3 3 3 2 2 1 1 1 0

but that global route was a new one, not the global-route stage's repaired one, and it left an overflow of 79 that it cleared with detours: the repeater chains of long nets in the long leg were guided down to the die's lower edge and out to x = 293 um. The extraction of that route read -148.0 ps setup at SS, -5.0 ps hold at FF and 50 pins over the ECO's 310 ps slew target, the worst at 1,148 ps (a repeater's input at x = 157 to 234 um, y = 56 to 99 um), against -33.2 ps and 4 pins on the layout that signed off. Its first ECO pass was stopped in its slew step, after its clock step had read -140.6 ps.

The obstruction of those gcells therefore moved into the global-route stage, where the repairs see it. A first try obstructed M3 to M7 there, and the stage's timing repair began at -144.6 ps (80 ps margin), against -74.6 ps without it, since the clock root's net crosses those gcells to the gate cluster on the clock layers; it was stopped. A region adjustment of the same gcells was tried before that and stopped after its first global route, which read about 131,000 more resources on every layer than the stage without it and an overflow of 54, a result not explained. The stage now obstructs the gcells on M3 to M5 only, and the window on M2, and takes the obstructions away before it writes its database.

Obstructing the four gcells on M3 to M5 in the stage (be6772c) read an overflow of 86 after its first global route, which took 10 min 40 s against 1 min 3 s, since those gcells hold the pins of the gate cluster's cells; its electrical repair had not finished its first table row after 44 minutes, where the whole stage had taken 43, and it was stopped. A probe of the first global route alone from the tree stage's database read no overflow in 1 min 34 s with nothing obstructed and no overflow in 2 min 34 s with only the cell-free window (0.29 um left of the corner, 0.19 um under it and 0.3 um along each notch edge) obstructed on M2 to M5. The stage now obstructs that window alone, on the signal layers below the clock layers.

That stage (flow of 8183082, 2,506 s) gave:

============== ============== ============== ============= ================================================
global route   setup WNS (ps) setup TNS (ps) hold WNS (ps) notes
============== ============== ============== ============= ================================================
without window -46.5          -1,691.7       -4.7          the stage of 66bbf2b, above
with window    -14.3          -154.7         -3.5          no overflow in its first global route (3 min 37
                                                           s); 1,683 slew buffers, 911 resizes and 150
                                                           buffers for setup, 1,400 hold buffers
============== ============== ============== ============= ================================================

Its detailed route (1,242 s for the stage) had no violation after 7 rounds::

    14062 2325 1981 48 12 12 0

The first ECO pass's reading of its extraction (``reports/eco_in_summary.txt``) is::

    setup_wns_ss_ps -51.7
    hold_wns_ss_ps -6.8
    hold_wns_ff_ps -2.6
    slew_over_310_ss 0

against -33.2, -1.7, -3.6 and 4 on the layout that signed off, where the two ECO passes took setup to +2.9 ps. That pass was started and stopped by the end of the session, so the ECO passes, the final stage, GDS, sign-off and the own scripts have not run on this layout, and whether the ECO passes close the 51.7 ps is not known. The layout picture in the README is still that of the layout that signed off.

The slice's global and detailed route stamps differ from its routes since route_global.tcl, route_detail.tcl and flow/notch_tracks.tcl changed after they ran, so the runs after that were started with ``make -o build/rampion_slice/5_1_grt.sha256 -o build/rampion_slice/5_2_route.sha256``. The new procedures find no notch in the slice and return nothing there. The change leaves the slice's branch as it was (8 threads, 64 rounds, no retry on a clean route), and the slice's route was not run again to show it.

The ECO stage
-------------

The first ECO pass ran from that route at the ECO settings of 8183082. Its clock trim brought every hub and memory chain but three within 3 ps of the window's middle (537.5 ps at SS without derate): hub_9 stayed at 560.2 ps (571.0 routed), hub_10 at 555.6 ps (579.9) and hub_13 at 557.3 ps (557.3), where the tree stage had trimmed them to 536.1, 537.8 and 538 ps. The chains' cells swap flavours only while setup at SS keeps its worst before the trim. A probe of each single swap one flavour faster on the routed database, before any trim, moved the means of hub_9, hub_10, hub_13 and hub_3 by 3 to 8 ps each; on hub_9 and hub_10 each swap kept setup at -51.7 ps, and on hub_13 each took it below that floor (-53.8 to -57.6 ps). Why the trim left hub_9 and hub_10 where it did was not read further. Setup at SS read -50.5 ps after the trim, hold -1.1 ps at SS and +0.8 ps at FF.

Of the 495 endpoints that missed setup at SS on the routed extraction, 87 were still under the ECO's 5 ps target after the trim, and the setup step's sizing left two of them, beyond its reach of 40 ps: ``slice_free_min[23]`` at -50.5 ps and ``slice_free_min[17]`` at -40.8 ps, the slices' copies of the free-slot minimum. Each sits at the end of a repeater chain from ``u_control.cfg_free_min`` whose weakest stages drive long wires (a BUFx3 in SLVT 128.4 ps into 10.0 fF, a BUFx2 in SLVT 117.2 ps into 9.4 fF, at SS). A probe that ran the step's own sizing on those two endpoints with no limit mended both by three resizes (AND2x2 to AND2x4, BUFx2 to BUFx6f and BUFx5 to BUFx12f, all SLVT), to +10.7 and +15.3 ps. The ECO settings now take misses up to 60 ps.

With that reach the pass stops in its second setup round, on an assertion in OpenSTA's edge table::

    stl_vector.h:1149: ... std::vector<sta::TableBlock<sta::Edge>*> ... Assertion '__n < this->size()' failed.
    Signal 6 received

It stopped so three times at the same point, each after the same 40 edits of the first round (2,348 s and 2,490 s at 12 threads; 2,481 s with every delay and arrival invalidated at the start of each round of edits, which therefore does not mend it). A pass with one timing thread made the same first 31 edits and was about three times slower, so it was stopped there. The pass at the reach of 40 went through its second round with the same first-round edits on the other endpoints, and was stopped later for the change of reach. A new session that applied the first round's 40 resizes to the routed database, without the trial swaps, timed the second round's first 36 endpoints without the assertion. A second new session ran the first round's sizing on the two slice_free_min endpoints alone, with every trial swap, and then walked the second round's paths with their timing queries but no swaps: it met no assertion on the first endpoint, and was stopped on the second after 10 minutes. A fourth run, at the same reach from a build folder laid anew (below), built the timing graph afresh from the database ahead of each setup round, with the extraction read again, and stopped at the same point, after the same 40 edits (2,609 s). The fault is therefore not in a graph that the first round's swaps leave behind. A stack sampled during that round stood in OpenSTA's filtered search (``Search::findFilteredArrivals``), the path search through a pin that the step's trials ran after each swap, to read the endpoint's slack, the hold at the swapped cell's output and the setup of its feeders; the stack of the stop itself shows no names.

Slack read at the pin
---------------------

The build folder was laid anew for this run, and every stage before the ECO stage was built again from it at the committed flow: the slice to its views (2,049 s at 8 threads), then the top. The slice's whole sign-off run (``signoff run signoff/rampion_slice.toml -j 4``, not recorded) says SIGNOFF PASS with 28 checks, its record group 20 of 20 equal to the recorded run. Every top stage repeated the figures above: placement +3.9 ps and -7.9 ps, tree -16.5 ps and +5.5 ps, global route -14.3 ps (2,645 s), the detailed route's counts round for round (``14062 2325 1981 48 12 12 0``, 1,230 s) and the extraction's -51.7 ps, -6.8 ps, -2.6 ps and no pin over 310 ps.

The ECO stage (f9c7720) now reads a pin's slack from the timing graph (``get_property`` ``slack_max`` and ``slack_min``) where it searched the paths through the pin. A probe on the routed slice compared the two over the 755 driver and load pins of its 60 worst setup paths and 60 worst hold paths: setup agreed within 0.5 ps on every pin, and hold on all but 28, which differed by up to 10 ps either way; the hold step, which follows, still finds its endpoints by a path search. The pin's slack took 4.9 s over those pins against 52.5 s for the search. The same probe showed that a path search frees the paths of the search before it, so the split and skew steps, which walked the path ends of one search while searching again, now take the misses as a list first.

With it both passes ran to their end, each with no violation after its reroute:

=============== ======== ============================================================= ============== ============= =============
pass            time (s) edits                                                         setup SS (ps)  hold SS (ps)  hold FF (ps)
=============== ======== ============================================================= ============== ============= =============
routed, in                                                                             -51.7          -6.8          -2.6
first           1,947    70 chain swaps; 40 resizes in the first setup round, none in  -16.8          +4.8          +4.7
                         the second (38 endpoints); 23 skew cells; 5 hold cells; 150
                         nets rerouted
second          1,526    7 chain swaps; 39 resizes in the first round, none in the     -7.8           +5.3          +5.6
                         second (33 endpoints); 10 skew cells; 7 hold cells; 145 nets
                         rerouted
=============== ======== ============================================================= ============== ============= =============

The slices' copies of the free-slot minimum, beyond the earlier reach, close in the first pass: ``slice_free_min[23]`` reads +2.5 ps and ``slice_free_min[17]`` +6.6 ps on its extraction.

What is left
------------

Every one of the 8 endpoints that still miss setup after the second pass is launched by one register, ``u_egress.g_staging[1].u_staging.head_valid``, the staging merge's head valid, and captured in ``u_egress.done_queue``; the worst is ``done_queue[178]`` at -7.8 ps. On the routed database its path took 798 ps from the launch clock pin to the capture, every gate on it in SLVT already; its largest steps, 92.9 to 104.6 ps, were the gates behind a BUFx24 driving 31.7 fF, a BUFx12f driving 33.2 fF and a BUFx12f driving 38.8 fF. The second setup round of each pass found no faster size or flavour for the endpoints left, and the skew step leaves their capture registers alone, since a delay cell would take them past the latest core_clk arrival.

The same paths hold the clock trim. Of the hub chains, hub_9 (643 registers, among them ``done_queue[178]``) stays at a mean of 560.7 ps at SS without derate and hub_10 (284 registers) at 556.0 ps, against the window's middle of 537.5 ps, where the tree stage had trimmed them to 536.1 and 537.8 ps; routed, they read 571.0 and 579.9 ps. Each single swap of their chains one flavour faster, tried on the routed database, moves the chain's mean (with derate) by 3.3 to 9.9 ps and keeps setup at its worst (-51.7 ps), but the trim keeps setup at its worst before it, and an earlier capture at hub_9 or hub_10 costs the head-valid paths as much as it moves: the first pass's trim went on until those paths reached that floor (the worst setup into hub_9 was -40.9 ps and into hub_10 -27.3 ps before it, and the trim moved their means 10.8 and 24.3 ps), and the second pass's could not move either chain at all. Hub_13 (23 registers) ends at 549.7 ps. Hub_9's sinks spread over 12.3 ps with derate on the routed database, so some of them lie over the window's 560 ps.

At that register, after the second pass and read at its pins, setup at its D input is +105.8 ps, at its scan input +571.9 ps, hold on the paths it launches +29.2 ps and at its scan input +25.3 ps. An earlier clock at that one register, by up to about 24 ps with the 5 ps hold margin kept, would take those paths to about +16 ps and leave the hub chains room to trim. The ECO stage has no step that makes a clock earlier, and none was tried.

Final stage and sign-off
------------------------

The final stage and GDS ran on the second pass's database (picture ``runs/top-line-hold-final.png``: cell pins, M6 and M7). Sign-off's whole run on it (``signoff run signoff/rampion.toml -j 12``, not recorded) is not a pass. Three groups fail:

* slack: setup at SS in func misses by 7.8 ps, ``head_valid`` to ``done_queue[178]``, 8 of 13,350 endpoints, 36.0 ps in all; 35 of its 36 items pass, hold among them;
* clocks (20 of 22): one register clock pin, ``u_reset.u_link_sync.meta``, reads 82.2 ps of slew at TT in both modes against 60. The tree stage hung it directly on an upper net of the link_clk tree (``clknet_2_1_0_link_clk``, driven by a BUFx12f at x = 147.6, y = 121.1 um, with the register at x = 108.4, y = 86.3 um, among 13 loads that are leaf buffers and the register files' clock buffers). The tree stage moved registers off the nets between the tree builder's levels in the hub's trees alone. It now does so in the link_clk and apb_clk trees too (4201320). That tree stage, run alone from this top's placement, moved this register alone, onto the leaf ``clknet_leaf_36_link_clk`` 55.7 um from its driver, with the stage's figures otherwise unchanged (-16.5 ps setup at SS, +5.5 ps hold at FF); its clock slew after routing is not known, and if it stays over 60 ps at TT the register needs a driver of its own beside it, as the register files' link clock pins have;
* crossings (11 of 12): the config synchronizer's first stage ``u_control.u_config_sync.meta[7]`` ends scan chain 32, so its output reaches ``scan_out[32]`` as well as the second stage. The scan stitch keeps first stages from ending a chain, but its name pattern did not take a bit's escaped brackets in the database (``meta\[7\]``) and found 6 of the top's 68 first stages. The pattern is mended in the commit after f9c7720 and has not run: it changes the placement stage of both levels (the slice has no synchronizer, so its chains should not change).

Its record group fails too (19 of 21), as it must on a new layout that the run does not record: 24,922 synthesized cells and 781,190 um of wire against the 24,424 and 850,904 um recorded for ``rampion_z2``. Every other group passes (26 in all, SIGNOFF FAIL): lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, macros, placement, grid, routing, power (249.1 mW), ir (VDD 1.53%, VSS 1.54%, against the locked 2%), drc (on 803 of the die's 4,015 windows; 276,319 markers lie in 20 rules that it does not judge), lvs, corners, parasitics, electrical, sdc, constrained, exceptions, levels and goals. Its worst hold is +5.3 ps.

The project's own scripts on the same netlists and extractions:

============== ==================================================================================
script         result
============== ==================================================================================
flat timing    fails func at SS (setup -7.8 ps, the same path); func at FF and shift at SS and FF pass
clock table    fails at SS on three targets: core_clk 515.9 to 565.3 ps without derate against 515
               to 560, the derated skew over core_clk sinks 116.9 ps against 100 (17.0 ps credited
               at the shared stage), and the port registers 30.7 ps from their mean against 30;
               each slice 31.3 ps inside (42.6 ps with derate) and every FF target pass
cell share     passes: 12.0% SLVT over the top and its eight slices (top 8.3%, slice 12.7%), 73.2%
               of the L
============== ==================================================================================

The scan flush, the four-state run, the view share, the bad-input runs, the top's views and the hand-off set were not run on this top. The top of 9b66bda therefore has a final layout and GDS, but no closed one: the layout that signed off is still ``rampion_z2``, of the RTL of 66bbf2b.

What the next layout needs, from these readings and not yet tried: an earlier clock at ``head_valid`` alone (the ECO stage has no such step) or a placement that shortens its fan-out's wires, after which the hub chains can be trimmed; the link synchronizer's register on a leaf (done in the tree stage, not yet routed); and the scan stitch as mended, which takes the top from placement again.

Laid out again from placement
-----------------------------

The build folder was empty again, so both levels were built anew at 0ef8c34, which carries the scan stitch's mended first-stage pattern (8640ac5), the tree stage's moves off the upper nets (4201320, with a driver of its own for a register that lands beyond the leaf reach, 5f4518f) and the ECO stage's launch step (0ef8c34, below).

The slice took 2,105 s to its views at 8 threads (route 1,466 s). Sign-off's whole run on it (``signoff run signoff/rampion_slice.toml -j 4``, not recorded) says SIGNOFF PASS with 28 checks, its record group 20 of 20 equal to the recorded run (setup +20.3 ps, hold +11.2 ps, 25,486 synthesized cells, 20.5 mW).

============== ======== ============== ============== ============= =============================================
top stage      time (s) setup WNS (ps) setup TNS (ps) hold WNS (ps) notes
============== ======== ============== ============== ============= =============================================
placement      523      +3.9           0.0            -7.9          as before at this stage
tree           748      -16.5          -126.9         +5.5          ``u_reset.u_link_sync.meta`` on a driver of its
                                                                    own (``clkbuf_link_clk_own_0``) beside it, 55.7 um
                                                                    from the nearest link_clk leaf driver
global route   2,611    -15.7          -232.8         +1.9          no overflow
detailed route 1,233                                                no violation after 8 rounds (``14541 2315 1780
                                                                    141 11 8 8 0``)
extraction     31       -54.7                         -6.0          hold +8.0 ps at SS; 2 pins over 310 ps
============== ======== ============== ============== ============= =============================================

The launch step
~~~~~~~~~~~~~~~

The ECO stage now has a step for a miss that the sizing and the repeaters leave (0ef8c34, ``flow/eco.tcl``, setup at the launch). The register that launches the endpoint's worst path first takes a faster size or flavour of its own scan flop, kept only where the endpoint gains at least 0.5 ps, its other inputs keep min(5 ps, their setup before) and its outputs keep 5 ps of hold at both corners. Where the endpoint still misses, the register gets a clock driver of its own (BUFx4 in LVT, the tree's flavour) beside it, fed from its leaf driver's input net, which takes it up to a leaf stage earlier; the driver is kept on the same terms, and only while the register's early clock arrival stays no earlier than the earliest of its clock before the step. The early arrival is the least over both corners, so at FF. In a scratch session on the routed slice, with estimated wire and a target raised to 60 ps, both parts ran, and a driver of its own moved registers 2 to 11 ps earlier. Whether a rejected driver leaves every slack exactly as before was not compared pin by pin (the commit message of 0ef8c34 says more than was read): the session only saw the next trial start from the same figures.

That session also showed that OpenSTA's running worst slack is not safe once cells are created and destroyed in a session: after one driver was tried and taken out it read -264.1 ps, while the worst path read -8.4 ps and no pin's slack was under -100 ps. The ECO stage's summaries and the clock trim's floors now take the worst slack from a path search.

First ECO pass
~~~~~~~~~~~~~~

The first pass took 7,653 s, four times the last build's, since its sizing rounds had 534, 333 and 197 endpoints under the 5 ps target, where the last build's first pass had 38 in its second round. The clock trim made 44 swaps and brought every hub chain within 3 ps of the window's middle (537.5 ps at SS without derate) except hub_9 (563.8 to 550.3 ps), hub_10 (552.0 to 547.6 ps), hub_3 (543.9 ps) and hub_13 (554.8 ps); it left setup at -51.8 ps. The sizing resized 673 cells over its three rounds (506, 157 and 10), the repeater step found no stage to split, the launch step gave four staging head-valid registers a faster flop (``g_staging[1]`` SDFHx1 in LVT to SDFHx4 in SLVT, ``g_staging[0]``, ``[2]`` and ``[5]`` to SDFHx1 in SLVT) and kept no driver of its own: at ``g_staging[1]`` the endpoint's worst path came from another head-valid register once the flop was faster, so the driver moved nothing there. The skew step placed 5 delay cells, and the hold step mended 35 and then 7 endpoints. 714 cells were added or resized and 1,757 nets routed again, with no violation after the first attempt.

Its extraction reads -16.4 ps setup at SS, hold +7.2 ps at SS and +3.7 ps at FF, and no pin over 310 ps. The worst endpoints are all launched by ``u_egress.g_staging[1].u_staging.head_valid`` again: ``u_egress.message_addr[32]`` at -16.4 ps and the tail entries of stagings 7 and 2 at -7.1 to -11.3 ps. The next miss outside the merge is the gate enable of slice gate 1 from ``u_control.config_changed`` at -6.9 ps. The head-valid register feeds the arbiter's pick, and the pick pops every staging, writes the done queue and loads the message registers, so its fan-out lies across the egress.

Second ECO pass
~~~~~~~~~~~~~~~

The second pass took 3,578 s. Its clock trim made 15 swaps and brought hub_9 to 540.2 ps, hub_10 to 537.1 ps and hub_13 to 536.8 ps (hub_3 stays at 545.0 ps); setup read -16.3 ps after it, since the trim keeps setup at its worst before the trim, which was the pass's -16.4 ps, so the earlier capture at hub_9 and hub_10 took the margin that the first pass had left on those paths. The sizing resized 14 cells in its first round and none in its second (107 and 95 endpoints under 5 ps). The launch step gave ``u_egress.g_staging[1].u_staging.head_valid`` a clock driver of its own from ``clock_leaf_delay_net_207``, which it timed at ``done_queue[18]`` from -16.2 to -8.4 ps with hold at 15.6 ps (early arrival 289.1 to 286.4 ps, at FF), and ``g_staging[2]``'s head valid took SDFHx4. The skew step placed 14 delay cells and the hold step mended 2 endpoints; 31 cells were added or resized and 67 nets routed again, with no violation.

Its extraction reads -17.1 ps setup at SS, hold +7.1 ps at SS and +1.8 ps at FF, no pin over 310 ps. The worst endpoints are ``done_queue[18]`` (-17.1 ps), ``[98]``, ``[114]``, ``[178]``, ``[82]`` and ``[130]`` (-13.9 ps), all launched by the same head-valid register. The driver's gain was an estimate: its two nets had no extraction in the session, and the feed net's new branch counted as no wire, so the step cannot judge such a driver before the route; how much of the 7.8 ps it kept after extraction was not read. The final stage ran on this database (90 s); the GDS, sign-off, the own scripts and the hand-off set were not run in this session.

What is left
~~~~~~~~~~~~

The miss is not in the clock trim or the sizing alone: after two passes, the paths from one register into the done queue, the stagings' tails and the message registers still take about 17 ps more than a cycle at SS, and each hub that captures them trades its place in the window for their slack. Not yet tried: placing the egress's staging heads, arbiter and done queue closer together (a region or a placement weight for ``u_egress``), which shortens the pick's fan-out wires; an earlier clock for the stagings' head-valid registers in the tree stage, where the window's floor (515 ps) leaves about 20 ps below the hub's goal and the tree's extraction after routing would time it; and a launch step that judges a driver of its own after its nets are extracted, or that takes every launcher of a miss rather than the worst path's alone (in the first pass, the driver at ``g_staging[1]`` moved nothing because another head valid then launched the endpoint's worst path).

Early registers on a chain of their own
---------------------------------------

c8fe4cc hangs the eight staging head-valid registers on a region, delay chain and tree of their own, aimed at 522.5 ps at SS without derate, 15 ps under the window's middle, so that the pick's paths gain that much. The build folder was empty again, so both levels were built anew at that commit.

The slice's route took 2,827 s (16 rounds, no violation). Sign-off's whole run on it (not recorded) says SIGNOFF PASS with 28 checks, its record group 20 of 20 equal to the recorded run.

============== ======== ============== ============== ============= =============================================
top stage      time (s) setup WNS (ps) setup TNS (ps) hold WNS (ps) notes
============== ======== ============== ============== ============= =============================================
placement      914      +3.9           0.0            -7.9          as before at this stage
tree           975      -0.9           -2.0           +4.6          early registers 516.9 to 528.4 ps at SS; two of
                                                                    their leaves had a driver placed among 4
                                                                    registers each, up to 106.3 and 79.8 um away
global route   3,907    -0.6           -0.6                         no overflow, 851,187 um
detailed route 3,283                                                no violation after 14 rounds
extraction     59       -52.9                         -10.5         hold +7.3 ps at SS; 1 pin over 310 ps
first ECO      2,369    -8.1                          +5.0          85 chain swaps (the early chain from 571.4 to
                                                                    523.4 ps), 1 slew buffer, 24 resizes for 14
                                                                    endpoints, 2 hold cells; 27 cells changed, 69
                                                                    nets routed again with no violation
second ECO     1,933    +5.8                          +5.0          3 chain swaps, 7 resizes, 16 nets routed again
                                                                    with no violation; hold +10.4 ps at SS, no pin
                                                                    over 310 ps
============== ======== ============== ============== ============= =============================================

The first pass's worst endpoint after its reroute was the enable register of slice gate 1 (from ``u_control.config_changed``), no longer a head-valid path. The final stage (140 s) and the GDS ran on the second pass's database.

The clock table on sign-off's netlists and extractions of this layout misses the derated skew over all core_clk sinks at both corners: 101.5 ps at SS, between an early-chain register at 515.4 ps late (463.4 ps early with derate) and a hub_9 register at 555.1 ps (582.8 ps with derate), and 103.8 ps at FF, between slice 5 (381.1 ps late) and the buffer banks (268.8 ps early). Every other target passes: core_clk 515.4 to 555.1 ps at SS without derate, each slice 31.3 ps inside (42.6 ps with derate), port registers 17.0 ps from their mean, link_clk at most 169.1 ps.

Two causes were read on the routed database in a scratch session. The early chain's registers spread 8 ps under its mean once routed, so a goal of 522.5 ps put the earliest of them at the window's floor. And the ECO's chain trim sets each chain's mean at SS alone, by flavours, which move a chain about twice as far at SS as at FF (a BUFx2 from LVT to RVT: +7.6 ps at SS, +2.0 ps at FF): routing had taken slices 4 and 5 to 414.6 and 416.9 ps at their pins against a goal of 391.5 ps, and slices 2 and 3 to 371.0 and 372.3 ps, and the trim brought them back with SLVT and RVT cells, after which slices 4 and 5 arrived 24 ps after slice 3 at FF. The buffer banks, brought back by RVT, were the earliest sinks at FF.

Sign-off's whole run on this layout (``signoff run signoff/rampion.toml -j 6``, build folder ``rampion_c8``, not recorded) says SIGNOFF FAIL: 28 groups pass, clocks fails and record is open. Clocks (20 of 22): four early registers read up to 98.7 ps of clock slew at TT against 60 in both modes (``u_egress.g_staging[4].u_staging.head_valid`` the worst), the four on one far leaf's driver, whose registers lie up to 106.3 um apart across the egress. Record (19 of 21): 24,922 synthesized cells and 781,070 um of wire against the recorded 24,424 and 850,904 um, both rows of the pending list. Slack passes (36 of 36; setup +5.8 ps at SS, hold +5.0 ps at FF), and so do lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, placement, grid, routing, power (249.0 mW), ir, drc (803 of 4,015 windows), lvs, corners, parasitics, electrical, sdc, constrained, exceptions, levels and goals.


Split far leaves and the corner balance
---------------------------------------

The top was laid out again from its placement (unchanged, so the placement of c8fe4cc stands) with the early goal at 527.0 ps (ad19853), the corner balance at the end of the ECO's chain trim (8e75c03), the far leaves split into groups within the leaf reach (b74aeb1) and the ECO's setup reach at 80 ps (893758d). The slice is that of the run above. A first try of the tree and global route at ad19853, before b74aeb1, was stopped once the sign-off run above showed the far leaf's clock slew; a first start of the ECO stage at 893758d stopped at once on a comment line that had lost its ``#`` (24.8 s), and was started again with it mended.

============== ======== ============== ============== ============= =============================================
top stage      time (s) setup WNS (ps) setup TNS (ps) hold WNS (ps) notes
============== ======== ============== ============== ============= =============================================
tree           1,253    -0.9           -1.9           +4.6          early registers 523.1 to 532.6 ps at SS; the
                                                                    early region's two far leaves became five
                                                                    buffers (1 to 3 registers each), hub_10's one
                                                                    two (5 and 13)
global route   3,145    -48.3          -11,926.1      -3.1          no overflow; every early register 584.1 to
                                                                    589.7 ps at SS on the routed estimate, its
                                                                    chain about 60 ps slower than at the tree
detailed route 2,863                                                no violation after 8 rounds (``15107 2802 2249
                                                                    116 13 7 7 0``)
extraction     44       -69.6                         -1.7          hold +7.8 ps at SS; 2 pins over 310 ps
first ECO      2,859    -14.7                         -6.4          87 chain swaps (the early chain from 588.0 to
                                                                    536.0 ps, its last flavour), then 14 balance
                                                                    swaps: derated skew 107.3 to 94.4 ps at SS and
                                                                    98.3 to 94.5 ps at FF; 1 slew buffer, 158
                                                                    resizes (``slice_age_max[26]`` from -69.2 to
                                                                    +17.2 ps), faster flops at two head-valid
                                                                    registers; 161 cells changed, 440 nets routed
                                                                    again with no violation; hold -7.5 ps at SS
second ECO     2,280    +5.1                          +4.2          63 chain swaps, 7 balance swaps (91.6 ps at SS,
                                                                    90.0 ps at FF), 19 resizes, 13 hold cells; 31
                                                                    cells changed, 81 nets routed again with no
                                                                    violation; hold +12.1 ps at SS, no pin over 310
final          149      +5.1           0.0            +4.2          200,280 cells, 5.1% SLVT over the top's cells
============== ======== ============== ============== ============= =============================================

The balance stopped in the first pass where slice 5 would leave the window (its earliest sink at SS under 515 ps) and where no slower flavour was left on the memory chain that held the earliest arrival at FF, and in the second where every further swap on the chains at the extremes either took no ps off the larger skew or left the window. The balance's own figures, read with report_arrival on the ECO session's extraction, equal the clock table's on sign-off's extraction of the final layout (91.6 and 90.0 ps, below).

Sign-off's whole run on this layout (``signoff run signoff/rampion.toml --record -j 12``, build folder ``rampion``) says SIGNOFF FAIL, so its figures were not kept in ``runs/signoff.csv``. 28 groups pass: slack (36 of 36; setup +5.1 ps at SS, hold +4.2 ps at FF), clocks (22 of 22), ir (VDD 1.53%, VSS 1.56%), drc (803 of 4,015 windows), lvs, routing, gatesim, mutants, bench, coverage and the rest. Two fail. Levels: no run of the slice had judged its GDS, because the top's GDS stage had streamed the slice's GDS again from the same database (the GDS rule goes by dates, and the checkout had been laid anew), and the power group, without that run, counted the slices as nothing (84.8 mW). Record: a run with ``--record`` compares no figure, so the pending rows for synthesized cells and wire length (now 782,292 um) had nothing under them. The slice's whole run on the GDS as it stands, then the top's with ``--record``, was not run in this session.

The project's own scripts on sign-off's netlists and extractions of this layout all pass: flat timing (func at SS +5.8 ps setup and +10.2 ps hold, at FF +4.2 ps hold; shift passes at both corners), the clock table at SS (core_clk 519.8 to 545.8 ps without derate, each slice 31.3 ps inside, port registers 11.0 ps from their mean, link_clk at most 170.2 ps, derated skew 91.6 ps with 17.2 ps credited, latest arrival 573.1 ps) and at FF (derated skew 90.0 ps, latest arrival 372.2 ps), the SLVT share (12.1% over the top and its slices, top 8.6%, 73.2% of the L), the view share, the scan flush (35 chains, 5,165 shift cycles), the four-state run (1,812 samples, none unknown) and both bad-input runs. ``make top-views handoff`` wrote the hand-off set from it and its check passed (20 files). The picture is ``runs/top-final.png`` (cell pins, M6 and M7).
