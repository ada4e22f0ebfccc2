Top with the new grid
=====================

The top of the current RTL (094eccc, with the crossbar's leg stage) was laid out again with the denser supply grid of run top-power, the signed-off slice's routed views at every stage, the slice pins aimed with the signed-off slice's insertion (150 ps in place of 171), and hold repaired to 10 ps after the tree and 15 ps at global route, 20 ps at the buffer banks' clock pins. Both runs below use 8 threads.

Placement and tree
------------------

``build/rampion_h`` has grid M of run top-power (M5 every 5.4 um, M7, M8 and M9 every 10.8 um). Its first placement stopped in placement's final check, since a hard blockage over the hub's first row held that row's taps and end cap; the row now starts at the inside corner instead.

============================== =============== ===============
figure                         rampion_g       rampion_h
============================== =============== ===============
setup WNS at SS, placed        -0.9 ps         +0.9 ps
global-route usage, placed     14.1%           15.3%
rounds to no overflow, placed  18              25
setup WNS at SS, tree          -0.1 ps         +0.1 ps
hold WNS at FF, tree           +0.7 ps         +7.7 ps
hold buffers, tree             2,040           2,560
slice pins at SS               351 to 375 ps   368 to 389 ps
============================== =============== ===============

The tree stage's trunk script reads the hub's registers at 520.1 to 554.2 ps, the memories at 529.1 to 548.4 ps and link_clk at 124.5 to 165.1 ps, at SS without derate. The slice pins move together, one delay stage at a time (about 21 ps), and the short leg's branches arrive 11 to 20 ps before the long leg's, so slices 4 to 6 stand at 368 to 370 ps and their first sinks at about 500 ps, still under the window's 515 ps.

Global route
------------

After 15 rounds and 39 minutes, global route of ``build/rampion_h`` left an overflow of 305, nearly all on M7 (277), and gave up the branches' rule on four branches (GRT-0273). Electrical repair added 1,591 buffers. Setup repair found 2,807 endpoints under its 80 ps margin, the worst 150.5 ps short of zero on the response egress's stagings, and ended 9.8 ps above zero (70.2 ps under the margin) after 937 resizes and 147 buffers. Hold repair then added 668 buffers for 1,477 endpoints. The stage's last incremental route took the worst path back to -168.1 ps (TNS -26,459.5 ps), with hold at -6.7 ps at FF, so detailed routing was not started (50 minutes for the stage).

::

    Startpoint: u_egress.g_staging[3].u_staging.head_valid$_SDFFE_PN0P_
    Endpoint: u_egress.g_staging[2].u_staging.head_data[14]$_DFFE_PP_
                          617.0  617.0   clock network delay (propagated)
         3    4.4   38.9  165.8  889.5 v _24288_/Y (AND5x2_ASAP7_75t_SL)
         3   13.3   66.0  103.0 1183.9 v _35782_/Y (AO21x2_ASAP7_75t_SL)
         1    0.8   84.2  139.8 1510.7 ^ _35935_/Y (AOI21x1_ASAP7_75t_SL)
                          503.9 1392.7   clock network delay (propagated)
                                -168.1   slack (VIOLATED)

The placer had split that staging: its head registers stood in the hub's corner (x = 143 to 165 um) by the merge onto the link, and its valid and tail registers out in the long strip (x = 245 to 283 um). The paths between them, and the clock of the registers out in the strip (617 ps with derate, against 504 ps at the capture), run through the strip's mouth, where the routes now detour. After the tree the same paths read +0.1 ps on placement estimates.

Usage of the raw tracks by the global route's guides (scripts/route_usage.py, 10 um bins, rows are y and columns x = 100 to 290 um) shows the long strip full on its horizontal layers from the mouth outwards:

::

    M4  110    6   6   5   9  42  68  75  74  72  70  66  66  69  67  64  57  58  55  56  54
        100    5   1   0   2  26  63  78  76  73  74  69  71  71  70  65  56  54  57  57  54
    M6  110    7  15  17  30  54  69  77  77  75  74  71  68  69  69  66  57  50  45  43  36
        100   13  29  19  33  43  61  76  74  75  74  70  67  72  68  63  56  52  50  44  36

M4 is held back by 15% and M6 by 10% at global route, and M6 loses a further 8% in the long strip to the supply straps: three pairs now (offset 10.0 um) where the first top had two (offset 3.0 um). M7, held back by 10%, is busiest at the short strip's mouth (49% of raw tracks at x = 140 um, y = 120 um), where that strip's four branches go up with double spacing between two M7 strap pairs, one more than before. Both strips' mouths, not the hub, bound this top.

Trials of other grids
---------------------

Two further tops of the same RTL and flow were started from other checkouts with other grids of run top-power, uncommitted, and neither had finished global route when this was written.

================================ ================= ==================
figure                           trial K3 grid     trial R grid
================================ ================= ==================
build folder                     rampion_k         rampion_r2
setup WNS at SS, placed          +4.5 ps           -0.6 ps
rounds to no overflow, placed    50, overflow 1    20, none
setup WNS at SS, tree            0.0 ps            not read
hold WNS at FF, tree             +9.7 ps           not read
slice pins at SS, tree           386 to 403 ps     400 to 411 ps (S0 to S2)
overflow after 15 rounds         179 (M7 86,       not reached
                                 M6 78, M4 12)
================================ ================= ==================

With M7 back at 21.6 um the overflow on M7 fell from 277 to 86, but M6 rose from 25 to 78 on a placement that had itself kept an overflow after 50 rounds, so one run of each grid does not separate the grid from the placement. The tree of rampion_k put every slice pin between 386 and 403 ps, which with the slice's own 132 to 155 ps keeps every slice sink inside 515 to 560 ps, but one hub register reached 571.0 ps. Global route dropped the branch rule on three branches there too.

Strip feed and the register files' corridor
-------------------------------------------

``rampion_r2`` (grid R, the committed grid) reached global route with 20 rounds to no overflow at placement, +0.2 ps setup and +9.0 ps hold after the tree, and slice pins at 386 to 411 ps. Its first global route still left an overflow of 299 after 15 rounds (M7 200, M6 97), so the stage was stopped there. A global route of its tree database with three rounds and a congestion report (outside the flow) placed the remaining overflow in two places:

* the long strip, one track over in every column of M5 straps from the mouth out to S0's pins (x = 164, 169, 175, 180, 186 and 191 um), where each strap takes a via stack from every rail up to M5 and so an M4 track at each rail,
* the hub's top right corner (x = 138 to 152 um, y = 107 to 121 um), where the short strip's buses enter the hub through the 8 um between the register files and the hub's edge, and the register files' own M6 and M7 straps leave little room over them.

The next run, ``rampion_s`` (090e434), changed four things. In the long strip beyond the gate cluster the rails meet the M5 straps only every 10.8 um, as on the first routed top; the straps themselves stay. The strip is 28 um wide in place of 25. The register files and the banks stand 8 um further from the hub's right edge (16 um of room), while the gate cluster keeps its place at the corner. The top now has a design slew limit of 320 ps, since the slice's views give their input pins none.

============================== ================= =================
figure                         rampion_r2        rampion_s
============================== ================= =================
rounds to no overflow, placed  20                10
setup WNS at SS, placed        -0.6 ps           -1.3 ps
setup WNS at SS, tree          +0.2 ps           -11.4 ps
hold WNS at FF, tree           +9.0 ps           +9.7 ps
slice pins at SS, tree         386 to 411 ps     388 to 405 ps
hub registers at SS, tree      525 to 569 ps     527 to 566 ps
overflow, first global route   299 (15 rounds)   0 (11 rounds)
setup WNS at SS, global route  not reached       +14.7 ps
hold WNS at FF, global route   not reached       +11.6 ps
============================== ================= =================

The tree stage's worst setup path in ``rampion_s`` runs from the input port lwb_valid, whose budget follows the port registers' mean arrival, and repair at global route took it back above zero. At global route electrical repair added 2,141 buffers on 1,177 nets (1,283 slew misses, the slice inputs among them), setup repair left 535 endpoints under its 80 ps margin with the worst at +19.8 ps, and hold repair added 954 buffers. The stage took 59 minutes. The long strip's M4 and M6 still carry 70 to 75% of their raw tracks from x = 150 to 230 um (scripts/route_usage.py), but no column of it overflows.

Routed top
----------

``rampion_s`` was routed in detail with 8 threads in 84 minutes and 8 iterations (12,320, 1,984, 1,222, 67, 41, 37, 37, then no violations). On the flow's own extraction it read -3.2 ps setup at SS, +16.3 ps hold at SS and -3.7 ps at FF, with 7 pins over the ECO's 310 ps slew target. The ECO stage (49 minutes) added or resized 15 cells, rerouted 30 nets with no violations, and left -3.5 ps setup, +4.9 ps hold at FF and 4 pins over 310 ps in its own reading. The final database holds 200,844 instances, fill and taps included.

``runs/top-final.png`` is drawn from its final DEF: cell pins in blue, M6 in purple and M7 in red, without M5 and the supply's M8 and M9, whose straps would cover the rest. The M6 bundle of the long leg leaves the hub through the strip's mouth, and the short leg's buses run up over S4 to S6 on M7.

Sign-off and own checks on the routed top
-----------------------------------------

Sign-off's whole run (``signoff run signoff/rampion.toml --record -j 7``) was started on this layout, and its drc group had not finished when this was written, so the run is neither finished nor recorded. Its other groups read:

============ ====== ===========================================================================
group        result figure or reason
============ ====== ===========================================================================
slack        open   setup -3.5 ps at SS in func, u_control.cfg_age_max[5] to slice_age_max[29]
electrical   open   3 pins over 320 ps at SS, worst wire20304/A 369.7 ps
ir           open   VSS 2.54% (17.7 mV at clock_trim_u_slice5_4, by the gate cluster), VDD passes
structure    fail   only its pending row, no longer needed
crossings    fail   only its pending row, no longer needed
lvs          fail   only its pending row, no longer needed
clocks       fail   only its pending row, no longer needed
routing      fail   only its pending row, no longer needed
power        fail   only its pending row, no longer needed
gatesim      fail   only its pending row, no longer needed
others       pass   lock, size, placement, design, grid, parasitics, corners, equiv, coverage,
                    constrained, exceptions, sdc, bench, macros, rtl, mutants
============ ====== ===========================================================================

The ground drop peaks at the trim chains of the gate cluster, at the strip's top rows, just inside the first column whose rails lost their feed. The three slew misses are long strip nets whose drivers the ECO stage had upsized, which does not cure the wire itself.

The project's scripts on sign-off's netlists and parasitics of this layout: the top's scan flush passes (35 chains, 5,165 shift cycles at 10 ns). Flat timing reads -23.3 ps setup at SS in func into u_slice3/fill_in_slot[0] (2 endpoints), which the slice's views time as met, passes func at FF and hold everywhere, and in shift mode finds no path through the slices' pins, which it counts as a failure. The cause of that is not yet known. The clock table at SS, with the trunk built before 9fcc3de, has 20 misses: core_clk sinks at 474.9 to 568.4 ps, each slice's skew 53.9 to 54.8 ps against 45, port registers up to 42.6 ps from their mean, and with the 5% derate a latest arrival of 596.8 ps and a skew of 145.6 ps. The four-state run passes (1,812 samples over 373 core, 331 link and 33 apb edges, none unknown), and ``make cell-share`` reads 12.1% SLVT over the top and its eight slices (slice 12.7%, top 8.7%, without fill and taps) and 73.2% utilization over the L.
