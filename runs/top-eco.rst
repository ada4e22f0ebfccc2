Top ECO on the routed database
==============================

Hold, slew and small setup misses left after detailed routing are mended on the routed database by a stage of the flow (flow/eco.tcl, settings in flow/settings/eco.tcl), which reads that database's own extraction, written by a session of its own (flow/extract.tcl). The stage times the database at SS and FF. On a net over 310 ps of slew it upsizes a weak buffer, gives a BUFx12f or larger driver of a net that spans more than 100 um a repeater (BUFx6f in RVT), and puts a BUFx6f behind any other driver. An endpoint that misses setup at SS by up to 40 ps has the cells of its worst path moved to a faster flavour or a larger size, one cell at a time, until it keeps 5 ps. Where such an endpoint still keeps less than 5 ps after that, the first stage back from it whose output edge is slower than 100 ps at SS on a net of one load spanning 40 um or more gets a repeater halfway along the net (BUFx6f in SLVT), as long as hold at that stage's output keeps 20 ps at both corners; the two nets it leaves have no extraction in the session, so the stage does not measure that gain itself. A register whose input still misses by up to 40 ps after that gets a BUFx2 (RVT) ahead of its clock pin, kept only where the endpoint gains, the paths that the register launches keep 5 ps, hold at its inputs keeps 5 ps at both corners and its clock arrives no later than the latest register clock pin of its clock did before the step (added in 8de376c, run top-closure; the last condition keeps the clock table's window and derated skew). A BUFx2 (RVT) then goes ahead of every load pin with less than 5 ps of hold at either corner. The stage holds every other cell in place while the new and resized cells are legalised, routes only the nets of the changed cells again, and stops on any router violation or open. A cell goes in only where setup at SS keeps 40 ps (20 ps for a slew buffer or a repeater). A resized cell must keep hold at SS and FF above 5 ps and leave the paths through its inputs no worse, and registers and the cells of the clock tree are never resized. Earlier trials of ``repair_timing`` on a routed database had stopped with RSZ-0074 or crashed in the global router's callback (run slice-full-route); ``insert_buffer`` and ``replace_cell`` inside an incremental global route did neither.

The flow runs the stage twice on the top (``make top-eco``): the first pass from the detailed route and its extraction (5_3_eco), the second from the first pass's database and the extraction that the first pass writes of its own result (5_4_eco, whose cells and reports carry the prefix eco2). The second pass was added because the first pass's reroute costs the paths that it mends some of their margin: on ``rampion_z`` (run top-closure) the enable register of slice gate 1 read +8.1 ps in the first pass's session after its sizing and -0.5 ps on the extraction after the reroute.

Trial on the first routed top
-----------------------------

The stage was run twice, at 4 threads, on the first routed top (``build/rampion``, RTL 260a0af, run top-pipeline), the second time on the first's result. Figures are from STA of each result's own extraction, one corner per session, and from sign-off's slack, electrical and routing groups (``--only``, not recorded) on each finished result.

=============================== =============== =============== ===============
figure                          before          first pass      second pass
=============================== =============== =============== ===============
hold WNS at SS                  -13.9 ps (35)   +4.8 ps         +5.1 ps
hold WNS at FF                  -7.4 ps (22)    -0.1 ps (1)     +2.7 ps
setup WNS at SS                 -88.2 ps        -88.1 ps        -88.1 ps
pins over 320 ps slew at SS     16 (353.0 ps)   0               0
router violations               0               0               0
cells added, resized            -               187, 14         14, 0
run time                        -               60 min          54 min
=============================== =============== =============== ===============

Sign-off read the same: hold +4.8, +8.3 and -0.1 ps at SS, TT and FF after the first pass and +5.1, +10.6 and +2.7 ps after the second, no slew over the limit (worst 309.5 ps), and no open, short or router violation. The setup miss belongs to that top's free-placed stagings and was not the stage's to mend.

The router's first iteration goes over the whole die however small the change, so a pass takes about an hour at 4 threads. The first pass missed one pin at FF (a buffer bank's wd_in[45]), which had read more than 5 ps before the pass and lost it once its neighbours' new buffers were routed; the timer's figures after insert_buffer in the same session are not those of the extracted result. The guard that keeps an earlier pass's cells in place has not been run. The stage's retry after DRT-1231 was never needed, so it is unexercised.

Weaknesses seen in the trial: the slices' input pins carry up to 2.0 ns of slew at SS (u_slice3/scan_in[3]), which no check judges since the slice's views give their pins no limit, and the flow's final stage read the SPEF once for both corners, which put hold at FF 7.4 ps worse than a session of that corner alone (now read for each corner).

Trial on the strip-feed top
---------------------------

The strip-feed top (``build/rampion_s`` of 090e434, run top-closure), routed with no violations, came out of the stage as it stood with three slew misses at every corner and one setup miss at SS, -3.5 ps from u_control.cfg_age_max[5] to slice_age_max[29] through a chain of repeaters across the hub. Sign-off's whole run on its result read at SS:

::

    wire20304/A                             0.320000    0.369690   -0.049690 (VIOLATED)
    wire20284/A                             0.320000    0.355868   -0.035868 (VIOLATED)
    wire20247/A                             0.320000    0.322254   -0.002254 (VIOLATED)

The stage had read the same. Its extraction and sign-off's agree on these nets (net20279 5.20 kohm and 32.7 fF, net20259 5.03 kohm and 31.1 fF, net20222 4.65 kohm and 31.6 fF in both), and its own figures after the reroute were 369.7, 355.9 and 322.3 ps against its 310 ps target. Each net runs from a BUFx12f in the channel right of slice 0 to a BUFx12f left of it, and the router had taken all three under the slice, 134 um of M2 at y = 0.4 um in the strip between the die edge and the slice's obstruction, which starts 0.79 um up. The stage upsized the three drivers to BUFx16f, which took 5 ps off (376.3 to 371.1 ps on wire20304/A), then found no larger rung and left them. wire20247/A had read 310.1 ps after the upsizing and 322.3 ps once its net was routed again (30.6 to 31.6 fF), so the reroute took its 10 ps margin.

The middle of such a net lies over the slice, where no cell can be placed, so the repeater goes beside the loads and the wire across the slice must leave the strip. A region adjustment of 1.0 on the strip did not move the global router's new routes out of it, and neither did one that reached 2 um into the slice. Obstructions on M2 to M4 did, with M5 left open for the slices' pins on that edge, and they are removed before the detailed route. The long halves now cross on M6, with M5 at each end (M7 for part of net20222's). The setup miss was mended by moving wire19728, a BUFx16f on that chain, from RVT to SLVT, which the stage read as -3.2 to +19.0 ps at SS with hold through the cell still over 5 ps.

After that run the stage's two setup slack searches were merged into one procedure with the same searches, and that form has not been run. The stage was run once, at 4 threads, on a copy of the routed database, then finished and written to GDS by the flow's own steps. The figures after it are from STA of the finished database's own extraction, one corner and mode per session, with the constraints as sign-off reads them. The figures before are sign-off's. Sign-off's slack, electrical and routing groups on the finished result (``--only``, not recorded) read the same figures after, with no open, short or rule violation, and passed every item except the pending rows of this top, which have nothing left under them.

=============================== ======================= =======================
figure                          before                  after
=============================== ======================= =======================
setup WNS at SS, func           -3.5 ps (1)             +6.0 ps
setup WNS at TT and FF, func    +109.7, +157.8 ps       +109.7, +157.4 ps
hold WNS at SS, TT and FF       +17.6, +11.7, +4.9 ps   +16.4, +11.1, +5.3 ps
setup WNS at SS and FF, shift   +529.2, +701.9 ps       +529.2, +701.9 ps
pins over 320 ps slew           3, 2 and 3 (369.7 ps)   0
wire20304/A slew at SS          369.7 ps                14.1 ps
repeater inputs at SS           -                       70.8, 64.3, 57.2 ps
slice_age_max[29] setup at SS   -3.5 ps                 +22.9 ps
router violations               0                       0 (553, 28, 7, 4, 4, 0)
cells added, resized            9, 6                    12, 4
run time                        49 min at 8 threads     94 min at 4 threads
=============================== ======================= =======================

The 12 cells are the three repeaters, one slew buffer and eight hold buffers, and the four resized cells the three ladder steps and the flavour change. In the stage's own reading the worst slew left is 319.3 ps at SS on ``u_crossbar.g_leg[1].stage_lreq_addr[36]$_DFF_P_/D``, over its target and 0.7 ps under the limit, as it was before the change. The branch that puts a repeater halfway along a net whose middle is clear of the blocks did not run here. The setup reach of 20 ps and the guard on the paths through a resized cell's inputs never had to act, and the retry after DRT-1231 was not needed.
