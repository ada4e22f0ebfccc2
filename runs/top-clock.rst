Top clock trunk and routing
===========================

The top was placed, given its trunk and globally routed with the flow of commit fed93ed and the RTL of 81170fc, which is the RTL before the per-slice configuration copies. Its floorplan and placement took the placed slice's views, and its tree and routing stages the views of the globally routed slice (``grt_views``), whose timing arcs carry the slice's own tree. Both abstracts are the same file, byte for byte.

Trunk
-----

``flow/clock_top.tcl`` builds the planned trunk before the tree builder runs. A BUFx16f root buffer stands just inside the notch corner and is the only load of the core_clk pin. The nine regional gates are fixed in the gate cluster at the root, and the 16 busy and wake registers of the clock unit are moved beside them. Each slice gate drives a branch of 11 buffers in five hops of about 98 um along a lane of its leg's strip, on M6 and M7 under a rule of double width and spacing. The near slices' branches run out past their pins and double back, so every branch has 487 to 496 um of hops. The hub's registers are grouped into ten squares of 80 um, each behind a delay chain of its own from the root, and each of the 13 memory clock pins has a chain of its own. The tree builder then builds only the trees below the hub taps, link_clk and apb_clk. Six rounds of trimming set the chains' lengths in whole stages of about 21 ps.

Arrivals at SS without derate, as the trunk script measures them at the end of the tree stage (placement parasitics, the branches timed as double-width wire)::

    hub registers  min  524.2 mean  538.4 max  566.7 (4204 pins)
    core memories  min  535.6 mean  542.0 max  546.7 (5 pins)
    buffer banks   min  534.0 mean  539.8 max  544.7 (8 pins)
    link_clk       min  118.4 mean  128.4 max  176.5 (719 pins)
    apb_clk        min   68.4 mean   70.0 max   71.1 (78 pins)
    u_slice0  pin  372.3, sinks  543.3 with the slice's 171, 11 buffers, 489.5 um of hops
    u_slice3  pin  368.1, sinks  539.1 with the slice's 171, 11 buffers, 486.8 um of hops
    u_slice4  pin  356.6, sinks  527.6 with the slice's 171, 11 buffers, 495.9 um of hops
    u_slice7  pin  366.1, sinks  537.1 with the slice's 171, 11 buffers, 496.1 um of hops

Every group lies in the window of 515 to 560 ps except the hub registers of two regions, hub_2 (up to 566.6 ps) and hub_7 (547.5 to 566.7 ps, the 142 registers at the top of the short leg, about 400 um from the root), which are up to 6.7 ps late. A chain of small buffers there is dominated by its wire, so one stage more or less moves it by 70 ps. A stronger, repeated trunk up the short strip for the far regions is the fix, and it is not built yet. The long leg's slice pins arrive about 11 ps after the short leg's, because M6 has more capacitance than M7 and the buffer counts are kept equal. These are the trunk script's own figures. The project's clock table on the routed layout, which covers review finding B2, has not run yet.

Timing
------

=========================== ========= ========== ========
stage                       WNS (ps)  TNS (ps)   hold FF
=========================== ========= ========== ========
placement                   -1.1      -1.1       -9.9
tree, after repair          -58.3     -831.7     -0.2
global route, after repair  -121.0    -4,404.5   -4.6
=========================== ========= ========== ========

The tree stage added 2,267 hold buffers. After it, every listed failing path ran from the single cfg_free_min or cfg_age_max register to u_slice3 (-58.3 ps at SS), whose launch clock arrives at 583 ps and whose capture pin at 388.5 ps, both derated. One register drove all eight slices across both legs, and with the trunk in place its net could not be buffered to the far end of the long leg in time. After global routing the same paths reach -121.0 ps into u_slice3 and -91.2 ps into u_slice2. The next paths, inside the hub, are the device-snoop staging queue into the lsnp skid buffer (-37.4 ps) and a register file into snoop_reserved (-34.9 ps).

The nine gate enables, timed as clock-gating checks in the functional mode on the globally routed database (SS and FF scenes of one session), have 166.1 to 178.0 ps of setup slack at SS and 299.9 to 305.0 ps of hold slack at FF. That is the review's finding B1 at global route in one mode. Shift mode and the routed, extracted layout are not run yet.

The RTL of commit 98ee463 gives each slice its own copy of FREE_MIN and AGE_MAX, loaded at the same edge as the core copy, which removes the shared net. This top has not been run again with it.

Global routing overflowed at first and cleared in its extra iterations. The final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1099082        232210           21.13%             0 /  0 /  0
    M5             1334934        125724            9.42%             0 /  0 /  0
    M6             2170466        155060            7.14%             0 /  0 /  0
    M7             3661925        103444            2.82%             0 /  0 /  0
    Total         10943832       1123361           10.26%             0 /  0 /  0

The top's clock nets above the leaves are routed on M6 and M7, where the router holds its clock layer range. Leaf nets are not held to that range and route on M2 to M7 (a later reading of the router, run clock-chains).

Detailed routing
----------------

A full detailed route of the top was started and stopped. Its second iteration had left 8,965 violations, and the run then stopped on the fill (DPL-0050, no filler for the RVT implant) before it wrote the database. The first pass then routed the top for one iteration (``FLOW_DROUTE_ITERATIONS=0``, ``FLOW_ROUTE_DIRTY=1``, outside make), which ended with 21,511 violations and no open net, about 30 minutes with the slice's route beside it. By type they are 7,224 end-of-line keep-outs, 4,662 shorts, 4,541 rechecks, 2,318 metal spacings, 1,523 end-of-line spacings and 837 cut spacings, and 1,675 of them involve a supply net. After two iterations there were 2,916 on M2, 2,233 on M4 and 2,030 on M3. Where they lie has not been mapped.

The picture (top-route.png) is drawn from the top's routed DEF of this pass: M5 in orange, M6 in purple, M7 in red, M8 and M9 in teal and olive, and the pins in blue. The slices show as their abstracts, without their own cells. A wide bundle of M7 runs up the short leg over S4 to S6 to the far short-leg slices, and the M6 signal wires to the long leg run over the strip above S0 to S3.

Frozen RTL at the tree stage
----------------------------

The top was placed and given its tree again from the frozen RTL (98ee463) in a folder of its own (``make FLOW_TOP_DIR=build/rampion_v2 top-cts``, flow of 1796507), with the same slice views. Placement read -0.9 ps (TNS -1.3 ps) at SS. After the tree and repair, setup reads -39.4 ps with a TNS of -674.0 ps, against -58.3 and -831.7 ps before the freeze, and hold -7.4 ps at FF. The paths into u_slice3 are gone. The worst paths now run from the hub's reset copy (u_reset.hub_copy_n) to the synchronous reset of the far slices' configuration copies (slice_free_min and slice_age_max), since the copies stand next to their slices and take the hub's reset. The hub registers arrive at 521.5 to 576.1 ps, so the far region is 16.1 ps late here. Taking each copy's reset from its slice's own reset stage would remove those paths, and is an RTL change that this report gives the reason for. It has not been made. This run was not routed.
