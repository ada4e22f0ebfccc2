Routing congestion
==================

The first pass's detailed route did not converge at either level (runs slice-route and top-clock). This run traced the violations to two crowded places and changed the placement, the global route and the top's floorplan to relieve them. Usage figures below come from ``scripts/route_usage.py``, which sets the global route's guides against the raw track count of each layer in 10 um bins (5 um at the top), with no adjustment or blockage taken off.

Cause
-----

In the slice, the router's violations of the first pass lay in a field about 30 um across in the middle of the logic column (x 50 to 80 um, y 30 to 60 um), where the snoop queue's comparators sit (OA22, XNOR2 and AND4 gates). Cell density there was no higher than elsewhere (58% in every 10 um bin), but the comparators' fan-in made global route fill 88% of the raw M4 tracks and 64% of M3 in the worst bin. Global route had held back only 0.15 of M2 and 0.10 of M3, so it reported no overflow.

At the top, the violations lay in the long leg's trunk strip near the hub (x 100 to 250 um, y 95 to 125 um). The strip was 15 um high and carries every bus between the hub and S0 to S3. Along it, M4 and M6 ran at 90 to 107% of their raw tracks in 5 um bins, and M2 at 55 to 70%. The top's cells are sparse (at most 38% in any 25 um bin), so this is the strip's width and not placement density.

Fix
---

* Global placement's routability mode now estimates congestion with adjustments of 0.35 on M2, 0.30 on M3 and M4 and 0.20 above, so that it sees the dense field and spreads it. At the slice it inflated about 1% of the cell area in its first rounds. At the top it found 36% of its tiles over and stopped at its least congested snapshot without effect, at a cost of about 15 minutes.
* Global route holds back 0.25 of M2, 0.20 of M3, 0.15 of M4 and 0.10 above.
* The top's strips are 25 um in the long leg and 20 um in the short one, which makes the L 721.9 x 545.4 um.

Results
-------

Slice, flow of c062fd4, with the bank clock drivers and port buffers of the same commit:

=============================== ================= ==================
figure                          first pass        this run
=============================== ================= ==================
worst M4 bin at global route    88%               72%
worst M3 bin at global route    64%               56%
global route overflow           0                 0
WNS at global route (SS)        +0.3 ps           -0.2 ps
violations after iteration 0    17,767            11,412
violations after iteration 1    9,469             2,926
violations after iteration 2    9,348             2,321
time per iteration              13 to 20 min      11 to 14 min
=============================== ================= ==================

Top, flow of 2002aad (with the clock fixes of run clock-chains), placed, given its tree and routed globally from the frozen RTL with the reset change of 57a45d0. The top's tree and global route used the slice's views from its first full route, since the slice's second route came in while the top was at global route. In the long strip (x 150 to 400 um, y 90 to 130 um), with each guide's whole length counted in 5 um bins, as for the figures under Cause:

=============================== ================= ==================
figure                          first pass        this run
=============================== ================= ==================
worst M4 bin in the long strip  108%              88%
worst M6 bin in the long strip  99%               85%
worst M2 bin in the long strip  70%               63%
global route overflow           0                 0
violations after iteration 0    21,511            13,347
violations after iteration 1    (stopped)         2,208
violations after iteration 2    (stopped)         1,562
violations after iteration 12   (stopped)         119, then stalled and stopped
=============================== ================= ==================

The top's placement took 37 minutes, against 11 to 16 before, most of it in the routability mode's global routes, and its global route stage 18 minutes in overflow iterations before it reached none.

Timing at the top did not follow. After the tree the top reads -76.6 ps at SS and -177.2 ps at global route (TNS -9,788.8 ps), on paths from the device snoop staging into the lsnp port register. Placement puts each slice's staging entries toward its slice, up to 300 um out along the strips, while the merge onto lsnp and its port register sit in the hub. A placement region that held the staging in the hub stopped global placement with GPL-0304: the placer counted every fixed instance of the die against the region's free area and set its density to zero. A second attempt fixed the 752 staging registers in the hub, below the register files, before global placement (a scratch copy of the floorplan script, not in the flow). Placement then read -4.6 ps and the tree stage -87.8 ps at SS (TNS -4,143.7 ps), now on the far slice's device snoop outputs into the staging (``u_slice3`` to ``u_device_snoop.g_staging[3]``). The channel crosses about 450 um in one cycle whichever end the staging stands at, so it needs a register stage of its own on the way, with staging credits that cover the added cycle. That is an RTL change, with this run as its reason, and has not been made.

``runs/top-place-strips.png`` is the top's placement of this run, with the wider strips.
