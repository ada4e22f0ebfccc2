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

Routed top with the trimmed trunk
---------------------------------

``rampion_t`` takes the placement of ``rampion_s`` through the trunk of 9fcc3de (chains trimmed below a stage by sizes, hub regions' leaves balanced). All its stages ran with 8 threads.

================================ ================= =================
figure                           rampion_s         rampion_t
================================ ================= =================
setup WNS at SS, tree            -11.4 ps          -3.3 ps
hold WNS at FF, tree             +9.7 ps           +7.3 ps
hub registers at SS, tree        527 to 566 ps     530.6 to 542.1 ps
slice pins at SS, tree           388 to 405 ps     393.0 to 397.0 ps
overflow, global route           0 (11 rounds)     0
setup / hold WNS, global route   +14.7 / +11.6 ps  +10.7 / +12.8 ps
detailed route                   8 iterations,     7 iterations,
                                 84 min            72 min
ECO stage in (setup SS, hold FF) -3.2 / -3.7 ps    -9.0 / -1.2 ps
ECO stage out                    -3.5 / +4.9 ps    -8.4 / +5.6 ps
================================ ================= =================

The detailed router's iterations on ``rampion_t`` read 12,813, 1,822, 1,168, 20, 6, 6 and then no violations. Its ECO stage (flow of 2dc9983, 41 minutes) resized 44 cells, added 6, rerouted 132 nets with no violation, and ended with no pin over 310 ps. Its setup sizing lifted 36 endpoints, but the worst one, u_ingress.u_fifo.g_file[1].u_file/rdata_out[17] to snoop_reserved, stayed at -8.4 ps: the register stands at the top of the vertical leg (141.4, 509.2 um) and captures 122 ps before the register file that feeds it, behind an OR tree and three BUFx12f that are already SLVT.

Sign-off's whole run on ``rampion_t``
--------------------------------------

``signoff run signoff/rampion.toml --record -j 7`` on the layout of ``rampion_t`` (2dc9983), with ``build/rampion`` pointing at it:

============ ====== ===========================================================================
group        result figure or reason
============ ====== ===========================================================================
slack        open   setup -8.4 ps at SS in func, register file to snoop_reserved; hold passes
ir           open   VSS 2.59% (18.2 mV at clock_trim_u_slice5_4), VDD passes
levels       open   the slice's GDS was streamed again after the slice's own run had judged it
record       fail   its pending row, no longer needed: the run wrote the top's first 19
                    figures to runs/signoff.csv and so had none to compare
drc          pass   803 of the die's 4,015 windows; 234,800 markers in 19 rules that stock
                    blocks break too are not judged (124 minutes)
electrical   pass   no pin over the slew limit (the ECO stage's repeaters and sizes)
others       pass   lock, size, placement, structure, design, crossings, parasitics, corners,
                    grid, lvs, equiv, rtl, clocks, constrained, exceptions, sdc, bench,
                    power (84.9 mW), coverage, macros, routing, gatesim, mutants, goals
n/a                 frozen, antenna, rebuilt, faults
============ ====== ===========================================================================

The run is the first whole run of the top that finished. Its verdict is SIGNOFF FAIL, on the record check alone: the row that had kept record open before any top figure existed should have been removed before the run. Without it the run would have been open on slack, ir and levels. The row is now removed. The slice's whole run was then repeated on its current GDS (SIGNOFF PASS, 27 checks, recorded; its bench figures are now the current top's, 11 and 13 cycles and 20.5 mW), and the top's levels check passes on it (``--only levels``, not recorded).

The project's scripts on sign-off's netlists and parasitics of this layout:

* flat timing (with the shift-mode change of 8de376c): func at SS -8.4 ps setup (the same endpoint) and -2.0 ps hold from u_slice1/rsp_slot[0] into u_egress.g_staging[1].u_staging.tail_data[39]; into the slices +16.0 ps setup (u_slice3/fill_in_slot[1], where ``rampion_s`` read -23.3 ps); func and shift at FF pass; shift at SS +527.8 ps setup, and the same -2.0 ps hold, which the slice's views time as met in sign-off's slack;
* the clock table (19 misses at SS, 1 at FF): core_clk sinks at 471.6 to 569.9 ps against 515 to 560 (hub 471.6 to 569.9, slices 479.6 to 564.5), each slice's skew 53.0 to 55.0 ps against 45, port registers 22.1 ps from their mean (passes), link_clk 188.9 ps (passes); with the 5% derate each slice's skew 103.7 to 108.4 ps against 80, the latest arrival 598.4 ps against 595 and the skew 150.4 ps against 100, and at FF the derated skew 105.2 ps against 100;
* the top's scan flush passes (35 chains, 5,165 shift cycles at 10 ns), the four-state run passes (1,812 samples over 373 core, 331 link and 33 apb edges, none unknown), and ``make cell-share`` reads 12.1% SLVT over the top and its slices (top 9.0%, slice 12.7%, without taps and fill) and 73.2% utilization over the L.

The hub's window at the tree stage (530.6 to 542.1 ps) did not survive routing: the routed hub reads 471.6 to 569.9 ps. The slices' own skew, 53 to 55 ps at SS here and 49.7 ps with derate in the slice's own sign-off, is the slice's tree and is not the top's to mend.

Shift mode and the clock gates
------------------------------

Flat timing had found no path through the slices' pins in shift mode. The kit's ICGx1 gives its CLK to GCLK arc three times: once with no condition (both edges), and twice with conditions for the falling edge alone. In shift mode scan_en decides SE, the timer then takes the conditional arc that matches and drops the one without a condition, and so no rising edge reaches any register behind a gate, nor the slices' clock pins. In func mode SE is 0 and the enable is undecided, so the arc without a condition stays. A session of OpenSTA set up as sign-off times the top (the routed netlist, the slice's SS view, the SS parasitics and the shift SDC; outside the flow, uncommitted) finds no path in shift mode through u_slice0/scan_in[0], u_slice0/scan_out[0] or u_slice1/rsp_slot[0] and reports the first as an unconstrained endpoint; with SE undecided on the gates it finds each, with hold +193.5 ps into scan_in[0] and +32.5 ps through rsp_slot[0], where the flat netlists read -2.0 ps. Sign-off's constrained group passed in shift mode all the same.

The flat timing script now leaves SE undecided on the nine gates in shift mode (set_logic_dc), which keeps that arc; an open gate passes the clock either way. With it the shift mode at SS times the crossings (above). The same lines in a copy of the top's shift SDC, run through sign-off's slack, sdc, constrained and exceptions groups (``--only``, not recorded, uncommitted copy), timed the crossings in slack too (it passed in shift mode), but left the nine gates' SE pins as unconstrained endpoints, with or without an input delay on scan_en and test_mode, since their only driver is constant; constrained then failed. The top's shift SDC is unchanged, so sign-off's shift-mode timing of the top still times no path into or out of a slice, and the flat script stands in for it (signoff/pending).

ECO skew step
-------------

The ECO stage's setup sizing cannot mend a miss whose path is already of the fastest cells. The stage now (8de376c) puts a BUFx2 (RVT) ahead of the clock pin of a register whose input still misses by up to 20 ps after the sizing, and keeps it only where the endpoint gains at least 1 ps, every path that the register launches keeps 5 ps and hold at its inputs keeps 5 ps at both corners; otherwise the buffer is removed again. A dry run of the stage on ``rampion_t``'s routed database (the stage up to its hold step, without legalisation or routing, uncommitted copy of the script) put the buffer at snoop_reserved and read -9.0 to +10.6 ps there, +283.3 ps on its launched paths and +15.5 ps hold, and +5.2 ps setup over the whole top.

ECO skew on the routed top
--------------------------

``rampion_t2`` repeats the ECO stage of ``rampion_t`` with the flow of 8de376c on the same routed database (extracted again; the stage took 37 minutes at 8 threads). The skew step put its BUFx2 at snoop_reserved (-9.0 to +10.6 ps, as in the dry run), and the stage changed 51 cells (44 resized), rerouted 134 nets with no violation (the router's last iterations read 18, 9 and none), and read +5.6 ps setup at SS, +10.1 ps hold at SS and +5.6 ps at FF, with no pin over 310 ps. Sign-off's slack, electrical, routing, lvs, clocks and parasitics groups on its final database and GDS (``--only``, not recorded) pass on every item, setup +5.6 ps and hold +5.6 ps; slack still printed FAIL, because its pending row, written for ``rampion_t``, was in place (now removed). Flat timing at SS in func reads +5.6 ps setup and the same -2.0 ps hold out of u_slice1. Its drc, ir and other groups were not run; the grid is that of ``rampion_t``.

Outer rail of the long leg
--------------------------

The ground drop of ``rampion_s`` and ``rampion_t`` (2.54% and 2.59% on VSS) sat on one rail. The notch corner (151.3, 123.04 um) is off the 0.27 um row grid, so the long leg's last row ends at 122.85 um, just above the core's edge at 122.77 um, and the hub's 163 M5 ports stand on that edge from x = 153.6 to 184.7 um. pdngen stopped the VSS straps there at 122.33 um, short of the ports, and landed the outer VSS rail on none of them, so the rail, which feeds the gate cluster's top row, drew its current along itself from the vertical leg's strap at x = 148 um. Beyond the ports (x = 185.8 um on) pdngen had taken the straps up to the rail.

The grid (6366ef8) now gives the outer rail, wherever the same net's rail two rows down has a stack and the outer rail has none, that stack's V2 and an M3 bar down to the stack's M3 pad: four columns (x = 153.4, 158.8, 164.2 and 175.0 um). The bars stand on M3 tracks that the stacks on every rail already close. A fixed cell under a bar failed placement's legality check (DPL-0010, on the gates of slices 2, 4 and 6 and of the buffer in two tries), so the gate root keeps its cells out of the long leg's three outer rows; the gates now stand in the vertical leg's part of the root and the rows below.

scripts/drop_estimate.tcl (every net at 20% activity, tree stage, SS; an estimate, not sign-off's workload) reads VSS 2.45% at clock_trim_u_slice5_4 (163.3, 122.85 um) on ``rampion_t`` and 1.53% at clock_root (151.0, 121.23 um) on ``rampion_u``, the top rebuilt from the floorplan with the new grid.

Top with the fed outer rail
---------------------------

``rampion_u`` is the top rebuilt from the floorplan with the grid of 6366ef8, the flow otherwise that of ``rampion_t`` (its ECO stage would have been that of 8de376c), at 8 threads. Placement read -2.7 ps setup at SS, and the tree stage -3.8 ps setup and +7.1 ps hold at FF, with the hub's regions trimmed to means of 531 to 547 ps and the memories' to 535 to 553 ps at SS. Its first global route left an overflow of 28 after 15 rounds (M7 15, M6 12, M2 1), where ``rampion_t``'s had none; the congestion report names clock_branch_u_slice1's first net below the gate cluster (x = 156.8 um, y = 101.5 to 102.6 um). The root's gates now stand in the vertical leg's part of the root and lower, where ``rampion_t`` had some in the long leg's outer rows, but slice 1's trim chain and first branch buffer stand within 1 um of where they were, so the cause is not yet found. Setup repair took the stage from -104.5 to +15.0 ps. Hold repair (1,299 endpoints, worst -22.5 ps at a buffer bank's wd_in[17]) had not reported its first iteration after 50 minutes, where the whole stage of ``rampion_t`` took 69 minutes, and the run was stopped there, unrouted. A keep-out over the bars' columns alone, in place of the three outer rows, would leave the root's cells where ``rampion_t`` had them.

Shift mode under sign-off 1.6d
------------------------------

Sign-off 1.6d reads the kit's sequential views through copies whose clock gate arcs carry no condition, so that a gate with SE decided passes both edges. Its slack group on ``rampion_t2`` with the top's shift SDC unchanged (``signoff run signoff/rampion.toml --only slack,constrained``, not recorded) now times the slices' pins in shift mode: the worst setup path at SS starts at u_slice3, and the audit lists every slice's scan_in pins as timed endpoints. Slack passed (36 of 36 items), shift hold +13.9 ps at SS and +5.6 ps at FF. The ``tool:`` row for the shift-mode gap is removed. The flat timing script keeps SE undecided on the gates, which gives the same arcs.

Early arcs of the slice's views
-------------------------------

The -2.0 ps of flat hold out of u_slice1/rsp_slot[0], which the slice's views time as met (+32.5 ps), comes from the views themselves. write_timing_model gives each output one arc, taken from the slice's late path: at SS and 10 fF the routed slice's latest arrival at rsp_slot[0] is 291.6 ps (clock 148.8 ps, derated late) and its earliest 242.3 ps (clock 125.1 ps, derated early), and the view's arc reads about 289 ps there. The top's early derate of 0.95 alone then left each hold path out of a slice about 30 ps better than flat timing found it.

``scripts/view_early_ratio.tcl`` times the routed slice as the views are written (one corner a session, the func SDC without the input driver, the slice's parasitics) and writes each output's earliest and latest arrival. On the slice of 07aa640 the lowest ratio is 0.824 at SS (dsnp_slot[3]) and 0.856 at FF (stat_ready), across 117 outputs. The top's constraints give the views' arcs an early derate of 0.82 in place of 0.95; the late derate stays, so late arcs, which already hold the slice's late derate, count it twice, on the safe side. The script fails if the derate exceeds the lowest ratio; with 0.9 at FF it failed as it should ("the views' early derate 0.9 exceeds the lowest early share").

Gate root between the strap columns
-----------------------------------

``rampion_u`` kept the gate root out of the long leg's three outer rows entirely, and every gate moved into the vertical leg's part of the root, two to a row, with larger trim buffers; its global route then overflowed under the cluster. The root now keeps out of those rows only over the M5 strap columns, where the bars of 6366ef8 stand (two columns in the root, at 153.5 and 158.9 um, with 0.3 um either side), so that the gates stand along the outer row as in ``rampion_t``.

Clock trim after routing
------------------------

The tree stage trims every delay chain with wire estimated from placement. On the routed top of 2dc9983 the hub's taps had moved apart by up to 30 ps either way: the means of their sinks at SS without derate read 507.4 ps (tap 8, 137 registers with no leaf buffer) to 566.6 ps (tap 11, a chain of 12 BUFx2), where the tree stage had them at 531 to 547 ps, and the slices' clock pins 375.6 to 406.6 ps. The chains of BUFx2 came out later and the taps with large leaf nets earlier than estimated.

The ECO stage now begins with a clock trim (``flow/eco_clock.tcl``). Every cell of a hub or memory chain, and of each slice's trim and branch, may take the next slower or faster flavour of the same footprint and pins, so that no wire moves. Chains aim at the window's middle (537.5 ps), the slices' clock pins at their common mean, since the slices' own trees are not the top's to trim. A swap stays only where it brings the chain's mean nearer its goal, setup at SS keeps min(5 ps, its worst before the step), hold at both corners keeps min(0, its worst before), and the slew at the cell's loads stays within 30 ps or what it was. The means are taken with the derate off once, which gives each chain's share of late derate, and from the late arrivals after that.

A dry run of the stage up to this step on ``rampion_t``'s routed database made 53 swaps: hub taps 522.4 to 552.5 ps (tap 7 and tap 14, of 42 and 6 registers, stayed outside 3 ps of the goal), memories 536.0 to 540.4 ps, slice pins 391.8 to 394.4 ps (goal 391.6 ps). Setup at SS went from -9.0 to -6.6 ps, hold at SS from -4.4 to +3.7 ps and at FF from -1.2 to -1.5 ps. The same pass also corrected the ECO's order of flavours, which had named LVT as the slowest; at SS a BUFx2 takes 24.4 ps in RVT, 19.1 ps in LVT and 16.1 ps in SLVT.

Routed top with the new grid (rampion_w)
----------------------------------------

``rampion_w`` is the top rebuilt from the floorplan at 3655fae: the grid of 6366ef8 with the gate root kept off the strap columns only (503ddf4), the views' early derate of 0.82 in the constraints (6fa0a4f) and the ECO stage with its clock trim and the corrected order of flavours (31d8fbc, 3655fae), at 8 threads. The run began before those commits had all landed: its floorplan and grid are those of 503ddf4, its placement read the constraints of 503ddf4, whose derate line differs from that of 6fa0a4f only in how it finds the slice's view (the same derate in the flow), every later stage those of 6fa0a4f, and the ECO stage ran the script of 3655fae. The floorplan kept out two strap columns in the root (153.2 and 158.6 um), and the gates stand along the outer rows as in ``rampion_t``; the grid added 4 V2s and 4 M3 bars on the outer rail. Stage times: placement 14 min, tree 11 min, global route 38 min, detailed route 102 min, ECO 44 min, final 2 min.

* Placement: global route estimate with no overflow.
* Tree stage: +0.5 ps setup at SS, +7.8 ps hold at FF.
* Global route: no overflow (``rampion_u`` had 28 under the cluster), +26.0 ps setup at SS and +9.7 ps hold at FF after repair (1,069 hold buffers).
* Detailed route: no violations after 23 iterations; 79 violations stood for three iterations and the last short went in the 22nd.
* ECO: the routed extraction read -16.5 ps setup at SS, +3.9 ps hold at SS and -1.2 ps at FF. The clock trim made 51 swaps: hub taps 515.9 to 560.3 ps before, and after it every tap within 3 ps of 537.5 ps but tap 8 (522.0 ps, 162 registers, held by the setup floor) and tap 13 (543.8 ps, 26 registers); memories 536.0 to 540.4 ps; slice pins 373.0 to 409.4 ps before, 396.2 to 399.2 ps after (goal 396.4 ps). Hold after it: +4.0 ps at SS, +2.5 ps at FF. Setup sizing then took slice_age_max[24] from -16.5 to +23.6 ps and slice_age_max[16] from -7.6 to +9.5 ps, the skew step put a BUFx2 ahead of snoop_reserved (+2.2 to +20.9 ps), and hold took 6 delay cells. The stage ends at +5.1 ps setup at SS, +7.7 ps hold at SS and +5.3 ps at FF, no pin over 310 ps, and the router finished the 20 nets with no violation.

Sign-off's whole run on ``rampion_w`` (``signoff run signoff/rampion.toml --record -j 14``, recorded in ``runs/signoff.csv``): SIGNOFF FAIL, 27 groups pass and ir and clocks fail; drc passes on 803 of 4,015 windows, lvs, routing, electrical, levels and power pass. The ir row had been taken out of ``signoff/pending`` before the run, on the estimate of the new grid, and the clock slew miss was new, so neither was pending when the run read the list; both are rows now. Slack passes in both modes at SS, TT and FF (36 of 36 items).

The drop. This run is the first whole run of the top in which sign-off counts each slice at its own run's power (20.53 mW each, 249 mW on VDD in all); in the run of 2dc9983 its power group had noted that the slices carried only what their Liberty states, which is nothing; its power figure rose from 84.9 mW to 249.0 mW, the eight slices' 164.3 mW now counted. The worst point is now inside a slice: VDD 2.85% (19.9 mV) and VSS 2.96% (20.7 mV) in u_slice2 at 509.8 and 78.1 um. The gate cluster's outer rail, 2.59% before, is no longer the worst. A slice takes its current only where the top's M6 straps, 10.8 um apart, cross its M5 straps of 0.12 um, and its own run reads 0.19% because that run feeds the M5 straps along their whole length. The project's estimate at the tree stage (1.53%) counts no slice power and did not foresee it. Denser M6 straps over the slices, at the cost of M6 tracks for the channels that cross them, are the next attempt; it needs the top laid out again.

Clock slew. Sign-off's clocks group fails at TT on 7 of 5,701 clock pins, 62.4 ps against 60, all on the leaf net clknet_3_7_0_clock_hub_tap_1 of hub tap 1: its BUFx12f reads 9.8 ps at its output, so the slew is the wire's, to 12 loads among which the egress FIFO register file's rclk (70.2 ps at SS there). The ECO stage's slew step takes only data nets, against 310 ps; a leaf split, or the step extended to clock nets against the 60 ps at TT, is the next attempt.

The project's own checks on the same layout (sign-off's netlists and parasitics of this run):

* flat timing passes in all four sessions: func SS setup +5.1 ps, hold +15.5 ps (+34.9 ps out of the slices, where the layout of 2dc9983 read -2.0 ps), func FF hold +5.7 ps, shift SS hold +13.3 ps, shift FF hold +5.7 ps;
* clock table at SS without derate: core_clk 487.0 to 557.3 ps (471.6 to 569.9 ps on 2dc9983), hub 487.0 to 548.7 ps, the slices' means 540.4 to 543.3 ps (519.4 to 550.5 ps before), each slice 51.4 to 54.1 ps inside, port registers 7.0 ps from their mean, link_clk 122.9 to 162.6 ps; with derate each slice's skew 104.5 to 106.9 ps against 80 and core_clk's 122.5 ps against 100, latest arrival 585.1 ps (passes 595); at FF one miss, the derated skew of 103.6 ps against 100;
* SLVT share 12.0% (slice 12.7%, top 7.9%), the top's utilization over its L 73.1%;
* the views' early derate: lowest early share 0.8241 at SS and 0.8558 at FF against 0.82 (``make view-share``);
* scan flush: 35 chains in 5,165 shift cycles at 10 ns pass, and the slice's 4 chains in 1,294 cycles; the four-state run passes, 1,812 samples and none unknown.

Supply over the slices
----------------------

Sign-off's ir group writes the current in every piece of the grid (ir/VDD.current.csv). In the run on ``rampion_w`` each slice's 29 mA enters its 24 VDD straps of M5 at one point on each, halfway up the strap (y = 48.06 um in u_slice2), and runs along the 0.12 um strap to the mesh's nearest M6 straps, 5.0 and 5.8 um away (0.70 mA in each half). The solver draws a block's current at the middle of each of its pin shapes, so the thin M5 between that point and the nearest M6 carries most of the 19.9 mV. The slice draws its current along the whole strap, and its own run reads 0.19%.

``scripts/drop_estimate.tcl`` now gives each slice its power (DROP_SLICE_MW, 20.53 mW here), as sign-off does. On ``rampion_w``'s tree stage, with the supply shapes taken off and the grid built again by ``flow/pdn_top.tcl`` from a copy of the flow, it read:

======================================================================= ============ ============ ==============================
grid over the slices                                                    VDD          VSS          worst point (VDD)
======================================================================= ============ ============ ==============================
the mesh alone (the grid of ``rampion_w``)                              2.84%        2.96%        u_slice2 (sign-off: 2.85%, 2.96%)
one M6 pair of 0.288 um across each slice's middle, no other M6 there   2.64%                     u_slice3
one M6 pair of 0.544 um across each slice's middle, no other M6 there   1.50%        2.45%        u_slice3
M6 of 0.544 um every 10.8 um in step with the slice, a pair across its  1.43%        1.53%        clock_root; slices 1.04 to 1.37%
middle, the mesh's M7
the same with M7 of 0.544 um every 10.8 um over the slice               1.43%        1.53%        clock_root; slices 0.59 to 0.75%
======================================================================= ============ ============ ==============================

A grid of pdngen over an instance takes the layers that it names away from the core grid there, which is why the first two rows have no other M6 over the slices. The last row is the grid now (d3b610a): M6 and M7 of the slices' own, in step with each slice, with one M6 pair across its middle, joined to M5 below and to M8 above. At global route ``rampion_w`` used at most 22% of M7's raw tracks over the short leg's slices and 19% of M6's over the long leg's, so the straps take tracks where there is room.

Clock table with the shared path credited
-----------------------------------------

The clock table had taken each region's earliest early arrival against its latest late one, with no credit for the path that the region's sinks share, and judged the window's low end on the early arrival. The kit's Liberty gives each input pin a capacitance range (a buffer's A pin 0.87 to 1.16 fF at rise), and early analysis takes its low end, so a register's early arrival lies about 6% under its late one with no derate at all. On ``rampion_w`` the hub's earliest register, u_control.config_last[7], arrives at 487.0 ps early and 518.6 ps late at SS without derate; a hold path from it reads the clock_root net at 51.4 fF early and 67.6 fF late, and static timing credits 31.6 ps back as clock reconvergence pessimism. Inside a slice the branch and the slice's own root are shared by all 4,153 sinks, and the uncredited figure counted their early-late difference (20 to 23 ps without derate, 62 to 64 ps with it) as skew.

The table now gives a sink's insertion as its late arrival and the skew as the latest late arrival less the earliest early one less the late-early difference at the region's shared pin (the deepest pin on every sink's clock path), which no pair of the region's sinks has less of (doc/checks.rst). The earliest early arrival and the uncredited skew stay in the table as columns. On the signed-off netlists and parasitics of ``rampion_w`` (layout of 3655fae):

* SS without derate: core_clk 518.6 to 557.3 ps (passes 515 to 560), hub 518.6 to 548.7 ps, each slice 531.1 to 557.3 ps with a skew of 31.3 ps (passes 45; uncredited 51.4 to 54.1 ps, shared pin u_sliceN/clkbuf_0_clk/Y), port registers 7.0 ps from their mean, link_clk at most 162.6 ps;
* SS with the 5% derate: latest arrival 585.1 ps (passes 595), each slice's skew 42.6 ps (passes 80), core_clk's skew 111.5 ps against 100 (uncredited 122.5 ps; its sinks share only clock_root/Y, 11.0 ps of credit), the one miss;
* FF with the 5% derate: latest arrival 373.4 ps, each slice's skew 27.3 ps and core_clk's 98.5 ps; it passes.

core_clk's derated skew sets the hub's earliest registers (tap 8, 518.6 ps late, 462.6 ps early with derate) against the slices' latest (557.3 ps late, 585.1 ps with derate). The hub's chains and the slices' branches part at the root, so only 11 ps is credited, and with the derate and the capacitance range a perfectly balanced tree at 550 ps would already read about 75 ps; all late arrivals would have to lie within about 27 ps of each other to meet 100 ps, where the slices' own trees span 23 ps and the hub's taps 30 ps.

The gate root's rails
---------------------

With the slices fed, the next point of sign-off's drop on ``rampion_w`` is the gate root: VDD 2.04% and VSS 2.11% at clock_root (150.93, 121.5 um), over the 2% limit. The clock root and the first cell of every hub and memory chain and of every slice's trim stand in the root's rows, and their rails reach the grid only at the M5 columns 5.4 um apart (148.26 and 153.66 um there); the root buffer stands midway between two of them. Sign-off's map of that run reads 1.8 to 2.0% along those rows between the columns and 1.1 to 1.4% some 10 um off. The grid of d3b610a leaves the root as it was, so ``rampion_x`` is expected to read about the same there.

A run outside the flow gave the drop solver the instance powers of that sign-off run on ``rampion_w``'s tree-stage database (the routed database cannot take a new grid without its signal wires in the way); it reads higher than sign-off did (3.4% VDD and 3.7% VSS at clock_root with the grid of d3b610a), so only its comparison counts. With a twin of each M5 column half a pitch to its right over the gate root, carrying the column's vias to M6 and its stacks to the rails, the worst point read 2.7% (VDD) and 2.7% (VSS), and it moved just inside the hub, at x = 138 um. The grid now (the commit after ea3b82e) puts the twins over a box from 16 um inside the hub to 12 um into the long leg and 14 um down from the notch corner (``top_root_feed_box``). ``rampion_y`` is the top laid out again with it (b662599), taken to global route to see what the twins' stacks cost the root's routing. The grid stage made 10 twin columns (five of each net) with 1,042 vias and pads. Placement read +0.6 ps setup at SS, the tree stage +0.2 ps setup and +8.1 ps hold at FF (one far leaf), and global route had no overflow on any layer, with -0.7 ps setup at SS and +7.4 ps hold at FF after repair. It was not routed further in this pass.

Routed top with the slices fed (rampion_x)
------------------------------------------

``rampion_x`` is the top laid out again from the floorplan with the grid of d3b610a (M6 and M7 of the slices' own over each slice) and the tree stage's far leaves (d3b610a), at 8 threads; its ECO stage ran the settings of the commit after b662599 (setup misses of up to 40 ps mended by sizing, where the stage had mended up to 20). Stage times: grid 5 min, placement 18 min, tree 14 min, global route 42 min, detailed route 84 min, ECO 44 min.

* Placement: +1.0 ps setup at SS, no overflow in the placer's route estimate.
* Tree stage: five far leaves, the two of hub tap 1 among them (12 and 9 registers up to 54 and 62 um from their drivers), got a driver of their own at their registers. -18.6 ps setup at SS (the input lwb_valid into the buffer unit's skid registers, as in ``rampion_s``) and +4.2 ps hold at FF; the trunk script reads the hub's registers at 530.6 to 546.0 ps and the slice pins at 393.6 to 400.7 ps.
* Global route: no overflow, +21.0 ps setup at SS and +3.2 ps hold at FF after repair (1,225 electrical and 1,391 hold buffers).
* Detailed route: no violations after 12 iterations (93 at the fifth, 1 at the eleventh).
* ECO: the routed extraction read -30.8 ps setup at SS, into u_buffer.read_waiting from u_slice6/rsp_kind[1]: an AND4x1 and an AND5x1 on that path each drove 10 to 15 fF of wire, where the worst path at global route had +21.0 ps. With the reach of 20 ps the first run of the stage left it, and it was stopped before its route; with 40 ps the stage sized the AND5x1 and an INVx1 to x2 (-30.8 to +24.8 ps). The clock trim made 40 swaps: hub taps 506.2 to 550.6 ps before and 532.0 to 543.1 ps after (tap 8, which the setup floor had held at 522 ps on ``rampion_w``, now 536.7 ps), slice pins 387.2 to 412.1 ps before and 396.8 to 400.4 ps after (goal 397.6 ps). The stage ends at +10.4 ps setup at SS, +7.2 ps hold at SS and +7.0 ps at FF, and the router finished its 14 nets with no violation after three iterations.

A look at clock slews at TT on the routed extraction, outside the flow (the clock pins' slew in OpenSTA with the TT libraries): the registers read at most 41.9 ps, where the same look on ``rampion_w`` read the 62.4 ps that sign-off had found on hub tap 1's leaf. Two things stand near the limit and are not registers: the regional gates' clock pins on the root's net (50.2 to 58.1 ps) and the egress FIFO register file g_file[0]'s rclk (61.3 ps, 60.8 ps on ``rampion_w``), which sign-off's clock slew item, counting the 5,701 registers, does not take.

Sign-off's whole run on ``rampion_x`` (``signoff run signoff/rampion.toml --record -j 14``, recorded in ``runs/signoff.csv``): SIGNOFF OPEN, 28 groups pass and ir is open on its pending row; drc passes on 803 of 4,015 windows, lvs, routing, electrical, levels and power pass. Slack passes in both modes at SS, TT and FF (36 of 36 items) and clocks passes (22 of 22), the clock slew miss of ``rampion_w`` gone. ir passes on VDD (1.96%) and fails on VSS, 2.09% (14.7 mV) at the clock root (150.93, 121.77 um); the slices read 0.60 to 0.75% on VDD, as the estimate had said (0.59 to 0.75%). Before the run the clock slew row was taken out of ``signoff/pending`` and the ir row kept, on the estimate and on sign-off's own map of ``rampion_w`` at the gate root.

The project's own checks on the same layout (sign-off's netlists and parasitics of this run):

* flat timing passes in all four sessions: func SS setup +10.4 ps and hold +11.5 ps (+45.7 ps out of the slices), func FF hold +8.3 ps, shift SS hold +7.5 ps, shift FF hold +8.1 ps;
* clock table (the shared path credited): at SS without derate core_clk 526.2 to 558.9 ps late, hub 526.2 to 551.6 ps, each slice's skew 31.3 ps, port registers 9.8 ps from their mean, link_clk at most 149.5 ps; with the derate each slice's skew 42.6 ps, the latest arrival 586.8 ps, and the skew over all core_clk sinks 104.4 ps against 100 (earliest early arrival 471.2 ps in the hub, 11.2 ps credited at clock_root/Y), the one miss; at FF every target passes (derated skew 100.0 ps, latest arrival 374.7 ps);
* SLVT share 12.0% (slice 12.7%, top 7.7%), the top's utilization over its L 73.1%;
* scan flush: 35 chains in 5,165 shift cycles at 10 ns pass, and the slice's 4 chains in 1,294 cycles; the four-state run passes, 1,812 samples and none unknown.

The slice is the one signed off at 07aa640, so its views and the views' early share (0.8241 at SS, 0.8558 at FF, ``make view-share``) are those of the runs before.

Routed top with the gate root fed (rampion_y)
---------------------------------------------

``rampion_y`` is the top of b662599 (twin M5 columns over the gate root) taken on from its global-route database of the pass before, at 8 threads, with the ECO settings of 1740186. Detailed routing ended with no violations after 13 iterations (15,136 at the first, 15 at the eleventh and twelfth) in 107 minutes, beside another layout's runs on the same cores. The routed extraction read -0.5 ps setup at SS and -3.1 ps hold at FF; the clock trim made 58 flavour swaps (hub taps 505.6 to 561.8 ps before and 535.3 to 551.9 ps after, slice pins 381.6 to 404.0 ps before and 397.5 to 400.3 ps after, goal 398.6 ps), the setup step sized three cells, and the stage ended at +6.1 ps setup at SS, +12.1 ps hold at SS and +7.8 ps at FF, with one data net over the stage's 310 ps slew limit at SS (the kit's limit is 320 ps).

Sign-off's ir group alone on it (``signoff run signoff/rampion.toml -D top_dir=build/rampion_y --only ir -j 6``, no sign-off and not recorded): VDD 1.30% (9.12 mV at clock_hub_delay_4_0, 149.74, 120.96 um) and VSS 1.33% (9.34 mV at clock_root, 150.93, 121.23 um), both under the locked 2%, where ``rampion_x`` had read 1.96% and 2.09% at the same point. The group failed only on its pending row, which no longer covers a miss, so the row is taken out of ``signoff/pending``. The other groups were not run on this layout; it is not the layout of the current flow, whose tree differs (next section).
