Slice: full detailed route
==========================

With the congestion fixes of run route-congestion (flow of c062fd4), the slice's detailed route converged for the first time: 11,412 violations after the first iteration, 2,321 after the third, 97 after the fourth and none after the 21st, in 64 minutes at 8 threads (``make slice-route``). The first pass had stopped after seven iterations of about 15 minutes with 3,127 left.

================ ============ ==================
iteration        violations   time (min:s)
================ ============ ==================
0                11,412       11:30
1                2,926        13:36
2                2,321        11:16
3                97           5:25
4 to 7           40 to 32     1 to 4 each
8 to 20          2 to 1       under 1 each, one of 9:09
21               0            0:20
================ ============ ==================

Sign-off of that layout
-----------------------

``signoff run signoff/rampion_slice.toml --only logic,layout,decks,timing --out build/so_slice_v2`` on the final database of that route said SIGNOFF FAIL. It passed placement, grid, macros, size, structure, crossings, equiv, rtl, parasitics, corners, exceptions, constrained, sdc, power (19.2 mW) and ir (0.17%). The clock slew at TT, which the bank's clock pin had pushed to 79.7 ps on its leaf, was 39.3 ps with the banks on drivers of their own. Failed or open:

* routing and drc: 7,841 M2 minimum-area shapes and 8,482 V1 enclosures among others. The note of the routing check gave the cause: the final stage extracted parasitics before writing the database and the DEF, and extraction drops the router's patches. The final stage now writes first.
* lvs and drc: three M2 wires of the database are missing from the GDS. At one of them (33.054, 94.275 um), the router's wire ends in a 3 nm segment with an extension of 0, which the DEF carries as ``( 33060 * ) ( 33057 * 0 )``. The GDS has the wire from 33.057 um, while the point that the check names lies 3 to 9 nm to the left. The two readings of the extension differ. Not yet resolved.
* slack: setup -38.9 ps at SS (37 endpoints, ``lookup_slot[0]`` into ``u_pipeline.s2``), hold -3.3 ps at FF (17 endpoints). Global route had read -0.2 ps for the same layout. The flow's repair margins had been written as if in ns (0.010) while the kit's unit is ps, so they held 0.01 ps. Global route now repairs setup with 40 ps in hand and hold with 8 ps.
* electrical: 18 pins over the 320 ps slew limit at SS, worst 335.7 ps.

Repair on the routed database
-----------------------------

A repair stage on the routed and extracted slice was tried and is not part of the flow. ``repair_timing`` on the routed database stopped with RSZ-0074 (no whole global-route tree for a routed net) after an incremental global route, and crashed in the global router's database callback (``grt::GlobalRouter::addDirtyNet``, from ``dbInst::swapMaster``) without one, also with the guides cleared. The margins above at global route stand in its place for now.

Second route
------------

The slice was routed again from global route with the margins in ps (flow of 2002aad). Global route then read +39.6 ps setup at SS and +7.3 ps hold at FF, for 4,526 buffers (4,072 before) and 0.3 points of utilization.

The second route converged in 21 iterations as well (11,177, 2,876, 2,337, then down to none). On the extracted layout the flow reads -4.4 ps setup at SS on one endpoint (``lookup_slot[3]`` into ``u_pipeline.s2[49]``) and +2.6 ps hold at FF. ``runs/slice-route.png`` is this layout.

A whole sign-off run on it (``signoff run signoff/rampion_slice.toml --record``, 26 minutes) said SIGNOFF OPEN with 25 checks passed, among them routing, drc, lvs, clocks, bench, coverage, mutants, gatesim, power (19.3 mW) and ir, and its figures are in ``runs/signoff.csv``. Open:

=========== =====================================================================================
check       figure
=========== =====================================================================================
slack       setup -4.4 ps at SS on 1 of 8,578 endpoints; hold +5.5 ps
electrical  23 pins over the 320 ps slew limit at SS, worst 357.6 ps, on scan enable pins of
            ``u_slots.downgrade_q``
=========== =====================================================================================

Both wait for a repair stage on the routed database, which the router and the resizer of this OpenROAD build do not yet allow (above).

Third route: wider margins
--------------------------

Since a repair stage on the routed database was not to be had, global route repairs with more in hand (07aa640): 60 ps of setup instead of 40, 15 ps of hold instead of 8, and 30% of slew instead of 15. The tree stage's hold margin, which had been 0.010 ps because it was written in ns, is 10 ps.

============================== ============== ==============
figure                         second route   third route
============================== ============== ==============
setup at global route (SS)     +39.6 ps       +51.7 ps
hold at global route (FF)      +7.3 ps        +14.7 ps
violations after iteration 0   11,177         11,390
setup after extraction (SS)    -4.4 ps        +20.3 ps
hold after extraction          +2.6 ps (FF)   +11.2 ps (sign-off, every corner)
pins over the slew limit       23             0
============================== ============== ==============

The whole sign-off run on it (``signoff run signoff/rampion_slice.toml --record``, 46 minutes) said SIGNOFF PASS with 27 checks passed, power 20.2 mW and a drop of 0.18%, and its figures replaced the second route's in ``runs/signoff.csv``. The slice's scan flush passed on its routed netlist.
