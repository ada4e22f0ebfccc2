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

What follows
------------

The router needs the notch's corner kept clear, so that no net is guided round it with its wires at spacing from the corner. One attempt kept a 1 um square in the free corner out of M4 to M7 before the route (58184f6), leaving M2 and M3 open for the pins of the gate cluster's cells under it. From the same global route it converged far more slowly than the route without the square, and it was stopped at its 14th round with 336 violations::

    15440 3143 2392 542 484 471 470 470 432 423 413 411 369 336

where the route without it had 15 at that round. The square was taken out of the stage again. A first probe of a square on M2 to M7 was stopped before its result, since that square covers cells of the gate cluster. The cause that stands is the two slew buffers' placement at the vertical leg's edge, and the next attempt belongs before the route: a keep-out at the corner from placement on, or a guide that keeps those nets off it. The retry of a48e822 stays in the stage, since it costs nothing on a clean route, but on this top it did not help.

The slice's detailed route stamp differs from its route since route_detail.tcl changed after it ran, so the runs after that were started with ``make -o build/rampion_slice/5_2_route.sha256``. The change leaves the slice's branch as it was (8 threads, 64 rounds, no retry on a clean route), and the slice's route was not run again to show it.
