Rampion-SRA plan
================

Rampion-SRA is the device-side snoop response engine of a coherent-attach storage controller. It keeps a copy of the device cache's tags and line state and answers host snoops from that copy. A snoop to a line that the device does not hold is answered at once. A dirty line that the device cache writes back is parked in a dirty data buffer, and a snoop that finds it there is answered with its data. A snoop to a line that the device cache holds is passed to the device cache as a device snoop and answered when the device cache acknowledges it.

The engine is built in ASAP7 at 1.125 GHz as one top level, ``rampion``, and one hardened set slice, ``rampion_slice``, placed eight times. It has about 190,000 cells and 29 SRAM macros. What is seen at the ports and registers is specified in the Rampion-SRA interface manual. This document is the specification of everything else: the units, the pipeline, the floorplan, the clocks, the resets and the budgets.

Levels and names
----------------

================================ =============================================
item                             name
================================ =============================================
top level (module, sign-off)     ``rampion``
partition, placed 8 times        ``rampion_slice``, instances ``u_slice0`` to ``u_slice7``
modes                            ``func``, ``shift``
clocks at the top                ``core_clk``, ``link_clk``, ``apb_clk``
gated clocks (nets at the top)   ``slice_gclk[0:7]``, ``buf_gclk``
slice clock                      port ``clk``, SDC clock ``core_clk``
resets (asynchronous, low)       ``rst_core_n``, ``rst_link_n``, ``rst_apb_n``
request-queue depth              parameter ``REQ_DEPTH`` of ``rampion_slice``
bench figures                    ``snoop_rate``, ``local_rate``, ``line_rate``, ``snoop_latency``, ``dirty_latency``
================================ =============================================

Units
-----

=================== ============== ====================== =====================================================================
unit                level          clock                  contents
=================== ============== ====================== =====================================================================
snoop ingress       top            link_clk, core_clk     pin register, credit return, two-clock FIFO of two 64x64 register files holding the whole 96-bit message (96 of 128 bits used), reserved-bit check, split into slice, set and tag
request crossbar    top            core_clk               skid buffer on lreq, per-slice credit counters for both queues, snoop and local channel registers, one stage on those channels per leg, snoop ordering hold
set slice           rampion_slice  slice_gclk[i]          snoop and local queues of REQ_DEPTH entries, arbiter, slot and lock table, two 256x128 line-state banks, four-way compare, next-state logic, output registers, busy flag
dirty data buffer   top            buf_gclk               eight 256x64 banks, writes from lwb, whole-line reads
device snoop        top            core_clk               per-slice channel register and staging, merge onto lsnp, completion events to the slices
response egress     top            core_clk, link_clk     per-slice staging, message arbiter, buffer read register, 384-bit line register for beats 1 to 3, beat formatter, two-clock FIFO of three 64x64 register files (160 of 192 bits used), accepted-message count back to core_clk
control             top            apb_clk, core_clk      APB3 slave and registers, handshake synchronizers into core_clk, quasi-static configuration to the slices
clock control       top            core_clk               nine regional gates and their enable registers
reset control       top            all three              reset synchronizers, the core reset's distribution pipeline
=================== ============== ====================== =====================================================================

SRAMs, register files, clock gates and synchronizers are instantiated only through wrappers. Every port is registered next to its pin, and valid/ready ports use a skid buffer, so no path runs from an input port to an output port. Interfaces between the top and a slice are registered at both ends and use credits, so no ready signal crosses the partition boundary.

Top to slice interface
~~~~~~~~~~~~~~~~~~~~~~

Each slice sees one snoop channel, one local request channel, one response channel, one device snoop channel and two event channels.

================ ===== ===== ====================================================================
port             dir   width use
================ ===== ===== ====================================================================
clk              in    1     slice_gclk[i]
rst_n            in    1     synchronous core reset from the distribution pipeline
snp_valid        in    1     snoop for this slice
snp_op           in    1     0 SnpData, 1 SnpInv
snp_id           in    12    snoop ID
snp_addr         in    39    line address bits 41:3
snp_credit       out   1     one snoop queue entry returned
lreq_valid       in    1     local request for this slice
lreq_op          in    3     local request opcode
lreq_way         in    2     way
lreq_addr        in    39    line address bits 41:3
lreq_credit      out   1     one local queue entry returned
rsp_valid        out   1     message for the egress
rsp_kind         out   2     0 response, 1 forward, 2 writeback
rsp_code         out   2     response code
rsp_id           out   12    snoop ID
rsp_slot         out   5     slot entry
rsp_addr         out   39    line address bits 41:3
rsp_credit       in    1     one response staging entry returned
dsnp_valid       out   1     device snoop
dsnp_op          out   2     pull, invalidate, downgrade, release
dsnp_slot        out   5     slot entry
dsnp_addr        out   39    line address bits 41:3
dsnp_credit      in    1     one device snoop staging entry returned
evt_fill_valid   in    1     the lwb answer for a slot is complete
evt_fill_slot    in    5     its slot entry
evt_fill_dirty   in    1     1 data answer, 0 clean acknowledgment
evt_done_valid   in    1     the last beat of a slot's data message was taken on hrsp
evt_done_slot    in    5     its slot entry
cfg_free_min     in    6     FREE_MIN copy
cfg_age_max      in    8     AGE_MAX copy
stat_drop        out   1     one local request dropped
stat_busy        out   1     busy flag
stat_ready       out   1     bank clear finished
scan_en          in    1     scan shift enable
scan_in          in    4     scan chain inputs
scan_out         out   4     scan chain outputs
================ ===== ===== ====================================================================

After a reset the crossbar holds no queue credits. A slice returns REQ_DEPTH snoop credits and REQ_DEPTH local credits, one per cycle on each channel, once it has cleared its banks, and one credit for each queue entry freed after that. The slice starts with two response credits and two device snoop credits, the depth of the top's staging for it. The device snoop channel has one more register in the top, between the slice's output register and the staging, because the channel from the farthest slice (S3) runs about 550 um of wire to the lsnp pins and did not fit one cycle on either side of the staging. That register needs no flow control, since an entry in it already holds one of the slice's credits. It adds one cycle to a device snoop's way to lsnp and to the slice's device snoop credit loop, so one slice sends at most two device snoops in nine cycles (two in eight before). lsnp itself takes one a cycle, which device snoops from five or more slices can fill. Events have no credits: a slot has at most one lwb answer and one finished message outstanding, and the slice keeps a pending flag for each.

The snoop and local request channels leave the crossbar's registers in the hub on one shared bus, which would reach S3 and S7 over about 550 um of wire. They therefore pass one more register stage on their way to the slice, with one copy per leg (``g_leg[0]`` for S0 to S3, ``g_leg[1]`` for S4 to S7), each fixed halfway between the hub's centre and the leg's far slice, in the strip beyond the clock lanes (around x = 347 um in the long leg and y = 265 um in the short one). A copy holds its four slices' snoop and local valids, which reset with the crossbar, and one copy of each channel's data, which loads every cycle. Every slice goes through its leg's stage, so every slice takes a request exactly one cycle after the crossbar's register loads, whatever its distance. The stage needs no flow control, since a request in it already holds one of the slice's queue credits, and the crossbar's counters still count the slices' queue entries. Each queue's credit loop grows by one cycle, and the bench's workload run still measures one snoop per link_clk cycle and one local request per core_clk cycle. A snoop and a local request for one slice move through the same stage in step, so the ordering hold below is unchanged.

Slice pipeline
--------------

A slice issues at most one request per cycle into a four-stage pipeline. All stalls happen at S0, and S1 to S3 never stall.

===== ====================================================================================================
stage work
===== ====================================================================================================
S0    choose a request; check its set against the locked slot entries; match set and tag against the PARKED entries; allocate a slot if one may be needed; reserve its credits; grant the bank, which samples the read address at the end of S0
S1    the bank's read data, from the SRAM's own output register
S2    four-way compare, next state, response code
S3    write the row back if it changed, update the slot entry, load the response or device snoop output register
===== ====================================================================================================

A candidate issues at S0 only if its set is not locked by another slot, its set is not held by S1, S2 or S3, its bank is not being written by S3 in this cycle, and every resource that it may need is reserved: a response credit, a device snoop credit, and a free slot that S1 to S3 have not taken. Priority is internal work first, then the snoop head, then the local head. A local head that has been eligible and passed over for ``cfg_age_max`` cycles goes ahead of the snoop head once. Internal work (a fill completion, a device snoop's completion, a freed slot's release, the start of a drain) carries its own slot and is not blocked by that slot's lock.

The lock check and the bank grant are in one cycle, so a request to a locked set never reaches a bank. A snoop at the head of its queue also waits on a mask of the local queue entries to the same line that were queued when it became head, a request queued in that same cycle included (see the interface manual, Order and crossings). The crossbar holds a snoop while its local request buffer holds a request to the snoop's line that cannot move in that cycle, and keeps lreq_ready low while the snoop waits, so the mask sees every earlier local request to the line, and the wait covers at most the buffer's two entries.

After a core reset a slice writes every row of both banks to I, one row of each bank per cycle, in 256 cycles, and returns no credits until it has finished.

Latency
~~~~~~~

Uncontended latency in core_clk edges, counted from the edge at which the ingress register file samples its read enable:

===== ===================================================================
edge  step
===== ===================================================================
1     ingress read data registered and split
2     crossbar output register toward the slice
3     the leg's channel stage
4     slice input register (an empty queue passes its entry straight to its head)
5     S0 grant, the bank samples the address
6     S1
7     S2
8     S3, response register
9     hub response staging
10    message arbiter, response beat register, a forward's read request register
11    egress FIFO write of a response without data; the buffer banks sample a forward's read address
12    line register, and the first beat register straight from the bank outputs
13    egress FIFO write of a forward's first beat
===== ===================================================================

This gives 11 cycles against the target of 14 for a snoop response, and 13 against 18 for the first dirty data beat. The leg stage at edge 3 takes one of the spare cycles, and the rest pay for wire stages that placement may still call for.

Floorplan
---------

The die is an L: a rectangle of 721.9 x 548.6 um with a notch cut from its upper right corner, where the host link controller sits. The long leg is the bottom strip, 123.0 um high, and the short leg the left strip, 151.3 um wide. The hub, which holds all top-level logic and its 13 macros, fills the 151.3 x 123.0 um corner square where the legs meet. Its upper right corner is the inside corner of the notch. The sizes follow from the slice's, which the first synthesis set at 131.3 x 95.0 um (see Slice floorplan), with trunk strips of 28 um in the long leg and 20 um in the short one, and 10 um channels. The architecture's figure of about 660 x 530 um assumed a slice 120 um wide and 15 um strips.

The long leg's strip carries the buses of four slices, and they can only run along it on M2, M4 and M6. At 15 um, the first layout filled M4 and M6 there to their raw track count at global route, and most of the top's detailed-routing violations lay in that strip near the hub (run route-congestion). The strips were widened for that reason, and the long one again from 25 to 28 um for the layouts of run top-closure.

================== ======================================= ==========================
item               place (lower left, um)                  size (um)
================== ======================================= ==========================
hub                (0, 0)                                  151.3 x 123.0
S0, S1, S2, S3     x = 161.3, 302.6, 444.0, 585.3; y = 0.5 131.3 x 95.0 each, R0
S4, S5, S6, S7     x = 0.3; y = 132.8, 238.1, 342.9, 448.2 131.3 x 95.0 each, R180
long leg strip     y = 95.5 to 123.0, x = 151.3 to 721.9   trunk, branches, repeaters
short leg strip    x = 131.6 to 151.3, y = 123.0 to 548.6  trunk, branches, repeaters
channels           10 um between neighbours                repeaters and clock buffers
================== ======================================= ==========================

The L covers 721.9 x 123.0 + 151.3 x 425.6 = 153,224 um2. The eight slices take 99,850 um2 of it (65.2%). The top's utilization is measured over the L.

Slices in the long leg are placed R0, with their pins on the top edge facing the strip and nearer the hub. Slices in the short leg are placed R180, so that their pins are on the bottom edge and nearer the strip. Every slice's pins face both the hub and its trunk strip.

In the hub, the eight buffer banks stand in two rows of four near the inside corner, with the line register and the beat formatter between them and the link pins. The five register files stand at the corner beside the link pins. The crossbar and the local port logic sit along the bottom of the hub above the local pins. The device snoop stagings of all eight slices are fixed together at the bottom of the hub under the register files, beside their merge onto lsnp. Where a slice's pins lie 300 um or more from its staging (S1, S2, S3, S6 and S7), the slice's device snoop channel register is fixed halfway along the wire between them, in the slice's strip beyond the clock lanes (the long leg's at y = 106.5 to 118.0 um, the short leg's at x = 142.5 to 149.3 um). The near slices' channel registers are left to the placer, because a cluster for S0 beside the gate root overflowed M6 where the branches leave it. Left to the placer, each staging and its channel register stood together halfway out along the strip, so the merge spanned about 270 um (run top-pipeline).

=================================== ====================================
pins                                edge
=================================== ====================================
core_clk                            the inside corner of the notch
hsnp_*, link_clk                    the notch's vertical edge, next to the corner
hrsp_*                              the notch's horizontal edge, next to the corner
lreq_*, lsnp_*, lwb_*               the bottom edge, under the hub
apb_*, apb_clk, rst_apb_n           the top edge of the short leg
rst_core_n, rst_link_n, scan_*,     the left edge of the hub
test_mode
=================================== ====================================

The top routes on M1 to M7 and crosses the slices on M6 and M7. M8 and M9 carry power. Top-level nets that cross slices are buffered in the channels and strips.

Slice floorplan
~~~~~~~~~~~~~~~

A slice is 131.3 x 95.0 um. Its two 256x128 banks, 16.72 x 84 um each, stand at its left and right edges, flush with its bottom edge. The left one is mirrored so that both pin edges face the pipeline between them, with a 3 um halo on the logic side. That leaves a logic column about 92 um wide between the banks and a strip 11 um high above them. The pins are on the top edge between the banks, nearer the left. The slice routes on M1 to M5 and has its power on M5 at most.

The architecture sized the slice at 120 x 95 um for 22,000 cells. At REQ_DEPTH 8, the least that the requirements accept, the slice synthesizes to about 25,500 cells, whose standard cells and taps need 3,790 um2 with the scan flops in, where 120 um would leave 3,233 um2 at 53%. The width was therefore raised to 131.3 um, keeping the height and the utilization. The banks take 2 x 1,404 = 2,809 um2 of the slice's 12,480 um2, and cells, taps and banks together fill 53.3% of its core after placement.

Clocks
------

=========== ========= ================= ==========================
clock       period    source            relation
=========== ========= ================= ==========================
core_clk    888.8 ps  chip PLL          enters at the inside corner of the notch
link_clk    1000 ps   host link layer   asynchronous
apb_clk     10 ns     control           asynchronous
=========== ========= ================= ==========================

core_clk enters at the inside corner. A root buffer there feeds a cluster of the nine regional gates and the hub's own tree. Each slice gate drives a dedicated branch, on M6 and M7 with double spacing, along the strip of its leg to the slice's clock pin. The eight branches are matched in wire length and buffer count, the near ones by detour, so that they stay matched at both corners. Hub sinks are delayed to the same arrival.

=========================================== ==============
segment at SS                               budget (ps)
=========================================== ==============
pin to root buffer                          30
root to gate cluster                        40
regional gate                               45
gate to slice clock pin, all eight matched  220
slice tree, pin to sinks                    200
total                                       535
=========================================== ==============

As built, the root buffer drives one delay stage and a second buffer of its size, and that buffer drives the nine gates and every chain, so that the stage lies on the clock path of every core_clk sink. Derated skew counts the late less the early arrival only below the deepest pin that two sinks share, and a stage laid once ahead of the gates takes the place of a stage on every chain and branch. The gate cluster then sees its clock about 50 ps later than the table's 40 ps from the root allows, which gives the gate enables more setup time and takes nothing from their hold, since the enable registers are clocked at the full insertion. The hub's registers hang on regional taps of 80 um, each behind a delay chain of its own from the root, and each of the 13 memory clock pins has its own chain, so that the memories are clocked with the registers and not on a macro tree. The slice's tree is the tree builder's, with its two banks hung on the leaf nearest their clock pins. The router holds the clock layer range (M6 and M7 at the top) only on clock nets above the leaves, so the branches and trunk nets stay there while leaf nets route on M2 to M7. The delay chains run in repeated hops of at most 60 um, with their delay buffers grouped at the end of each hop and joined by short signal nets on the lower layers, so that a chain's delay does not follow its wire (run clock-chains). The branches' rule keeps the minimum width and doubles the spacing. Double width (64 nm) is not a width that M6 and M7 allow (32, 160, 288, 416 and 544 nm in their width tables), and the top's detailed route stalled on it.

The limit is 595 ps. Every core_clk sink, macros included, is to arrive within 515 to 560 ps at SS without derate, within 45 ps of each other inside one slice, and within 30 ps of the mean at registers on port paths. With the 5% derate the latest arrival is then 1.05 x 560 = 588 ps and the skew 588 - 0.95 x 515 = 99 ps, inside the limits of 595 and 100 ps. That budget leaves out the kit's capacitance ranges: early analysis takes each input pin's lower capacitance, and a register's early arrival lies about 6% under its late one with no derate, so where two sinks share only the root the derated skew comes to about 588 - 0.95 x 0.94 x 515 = 128 ps less the little credited at the root. The window alone therefore does not hold the derated skew over all core_clk sinks under 100 ps; the late arrivals of every region must lie within about 27 ps of each other for that (runs/top-closure). link_clk enters beside the link pins and has a local tree of about 150 ps against its limit of 350 ps. apb_clk has no insertion limit.

The chains are trimmed in whole delay stages of about 21 ps and then below a stage by size. The last delay buffer and the driver of each chain take the pair of sizes that brings its sinks nearest the goal. The goal is the middle of the window (537.5 ps) for the hub's regions and the memories, and 394 ps for the slice pins (the window less the slice's own insertion of 132 to 155 ps). The eight staging head-valid registers are the one exception: they launch the egress's pick, the top's longest logic, which pops every staging, writes the done queue and loads the message registers, while their own inputs have over 100 ps to spare. They hang on a region, chain and tree of their own wherever they stand, aimed at 527 ps, 10.5 ps under the middle, so that the pick's paths gain that much; the goal stays about 12 ps above the window's floor, since the region's earliest register lies below its mean once routed and sets the earliest early arrival of the derated skew. Every branch keeps the same cells and wire, and only the sizes of its last trim buffer and its first hop driver differ, which takes up the long leg's heavier M6 wire. Inside a hub region, a leaf that the tree builder leaves more than 5 ps ahead of the region's latest leaf gets a delay buffer of its own, because the builder joins its last level to the leaves with wires of very different length. A leaf whose registers lie further than 40 um from its driver is split into groups within that reach, each with a buffer of its own among its registers, since one driver's long wires slow the clock edge past the 60 ps that registers are held to at TT.

After routing, the ECO stage trims each chain again by flavours alone, which keep every cell's footprint and pins, to bring each chain's mean back to its goal at SS. A flavour moves a chain about twice as far at SS as at FF, so a chain that routing moved far from its goal and the trim brought back stands off at FF. The stage therefore ends the trim with a corner balance: it reads the latest and earliest sinks of every chain at both corners and takes one flavour at a time on the chains that hold the derated skew's extremes, where the larger of the two corners' skews falls and the window still holds.

Regional gates
~~~~~~~~~~~~~~

Each gate's enable comes from its own register, a flop on the free core_clk in the gate cluster that drives the gate's enable pin directly. The register resets to 1, so every slice sees its synchronous reset, and its next value is the OR of:

* the slice's busy flag, registered once beside the gate, so that the wire from the far slice around the bend of the L meets no logic,
* every channel from the top toward slice i (request valids, credit returns and completion events), taken from its next-valid, so that a channel register loaded at edge t opens the gate for edges t+1 to t+3,
* for the snoop and local request channels, also the crossbar register's and the leg stage's valids, because the slice takes such a request one edge after the stage loads, so that a crossbar register loaded at edge t opens the gate for edges t+1 to t+4,
* a configuration wake, high for four cycles after the core copy of CTRL, FREE_MIN or AGE_MAX changes (the slices' own copies follow one cycle after the core copy),
* CTRL.GATE_OPEN.

A slice raises busy at the edge that captures any channel input (a configuration change raises it one edge after capture, and only when a drain is due), holds it while any queue, stage, pending event, slot in FILL or DSNP, output register, credit return or bank clear is active and for one cycle after, and resets busy to 1. A slice that raises busy at edge k is clocked from edge k+3 by its busy term, and the channel terms cover the edges before. The gate stays open two edges after busy falls. The enable, busy and channel registers of the cluster take their reset from the reset pipeline's stage register, one cycle ahead of the hub and the slices.

buf_gclk's enable register resets to 1. Its next value is the OR of a read pending in the previous cycle, a device snoop that lsnp has taken and whose answer on lwb is not yet complete, CTRL.GATE_OPEN and the core reset. Because lwb carries only answers to device snoops, every write to the buffer falls in that window, and lwb_valid itself feeds only its pin register. In shift mode scan_en holds every gate open through its test enable. The enable path from its register to the gate has about 200 ps of slack at SS against the gate's early clock.

Resets
------

Each reset port is asserted asynchronously and synchronized in its own domain. All flops use synchronous reset, since the kit's scan flops have no reset pin, so the synchronizers take the raw reset as data. rst_link_n is also synchronized into core_clk and applied to the core domain. The core reset reaches the units through a short distribution pipeline, and test_mode holds the synchronized resets inactive.

A core reset alone empties the egress FIFO through a handshake across the crossing. While the egress's core side is in reset it holds a flush request, which is synchronized into link_clk. The link side then starts no new message, finishes the one whose first beat is on hrsp, moves its read pointer to the published write pointer (stable while the request is up, since nothing is published) and returns an acknowledgment, which is synchronized back. The link side also keeps a Gray count of messages begun on hrsp, which crosses to core_clk, and the core side numbers the messages after the reset from it, so the message that completes late frees no slot. The core side picks no message until the request has fallen on the link side. Without a stalled host the handshake ends about 11 core_clk edges after the request rises, inside the reset's minimum length.

What each reset does at the ports, and its minimum length, is in the interface manual (Resets). The minimum lengths follow from the longest path that each reset must clear:

* rst_core_n, 16 core_clk cycles: two synchronizer stages, the distribution pipeline, the regional gate enable register (which must open before the slice sees its reset), the slice's own reset register, and one full cycle at every flop, with margin for the skew between the units' pipelines.
* rst_link_n, 16 link_clk cycles: the same path in link_clk, and the two-stage synchronizer into core_clk followed by the core path, which is shorter than 16 link_clk cycles because core_clk is faster.
* rst_apb_n, 4 apb_clk cycles: two synchronizer stages and one cycle at every flop of the apb domain. The core copies of the configuration reload from the apb registers afterwards.

Constraints
-----------

Each level has one SDC for each mode, ``func`` and ``shift``. It creates the clocks and sets the mode's case analysis, then reads a shared file of margins, drivers, port budgets and exceptions. Times are in ps and loads in fF.

=========== =========== ============ ================== =================
clock       func period shift period setup uncertainty  hold uncertainty
=========== =========== ============ ================== =================
core_clk    888.8       10000        27                 8
link_clk    1000        10000        30                 8
apb_clk     10000       10000        30                 8
=========== =========== ============ ================== =================

In ``func``, scan_en and test_mode are held at 0. In ``shift`` both are held at 1, which opens every regional gate through its test enable. The gate enables are timed as clock-gating checks in both modes. Cell and net delays are derated by 5% early and late. The SRAM and register-file views are typical-only and take a 10% derate, so timing that rests on them is an estimate.

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R. Every output drives 10 fF, about 55 um of wire and one input pin of the neighbour. Port delays count from the mean clock arrival at the port registers, and every minimum delay is 0.

=========================== ========== ==========================
ports                       clock      input and output delay (ps)
=========================== ========== ==========================
hsnp_*, hrsp_*              link_clk   350
lreq_*, lsnp_*, lwb_*       core_clk   400
apb_*                       apb_clk    5000
scan_in, scan_out [0:32]    core_clk   4000 in shift, false in func
scan_in, scan_out [33]      link_clk   4000 in shift, false in func
scan_in, scan_out [34]      apb_clk    4000 in shift, false in func
=========================== ========== ==========================

The reset ports are bounded by set_max_delay to one period of the fastest clock that samples them (888.8 ps, and 10000 ps for rst_apb_n), with hold cut. Paths between core_clk and link_clk, and between core_clk and apb_clk, are bounded to 888.8 ps without clock latency, with hold cut. Each of them ends on a synchronizer or on a register that is qualified by one.

A slice channel is one core_clk path from a hub register to a slice register, with 861.8 ps after uncertainty. The farthest slice pins (S3 and S7) are about 550 um of wire from the hub. A register, a BUFx4 and four BUFx8 repeaters with 110 um of wire each take 301.5 ps at SS, 317 ps with the derate. The skew between a hub register and a slice register can reach 92 ps (arrivals of 515 to 560 ps, derated, less the shared root). The hub's side of a channel therefore needs about 410 ps, and each slice port has 500 ps outside, which leaves 361.8 ps inside the slice. The slice's scan ports take 500 ps in ``func`` and 5000 ps in ``shift``. The 500 ps rests on that estimate until flat timing of the routed levels exists.

Scan
----

Scan uses mux-D flops, which invert in this kit, in chains that stay within one clock domain and one level. Each slice has four chains of its own, with scan ports in its RTL, and the top stitches them to its own scan ports together with its core, link and apb chains. No chain ends on a synchronizer's first stage. In shift mode all three clocks run at 100 MHz, scan_en and test_mode are 1, the gates are open and the synchronized resets are held inactive.

Budgets
-------

========== =========================== ===================================== ======================================
level      cells (estimate)            macros                                footprint
========== =========================== ===================================== ======================================
slice      22,000                      2 of 256x128                          131.3 x 95.0 um (120 x 95 planned)
top logic  14,000                      8 of 256x64, 5 of 64x64               hub of 151.3 x 123.0 um and the strips
as placed  190,000                     29                                    an L inside 721.9 x 548.6 um
========== =========================== ===================================== ======================================

REQ_DEPTH is set within 8 to 20 at the first synthesis to bring the slice nearest its estimate. Static IR drop is shared out as 1.0% inside a slice and 2.0% at the top, for 3% per rail in all, with 3 mW per 256x128, 2 mW per 256x64 and 1 mW per 64x64. SLVT cells are at most 28% of all cells. Placed timing at SS, with scan flops, clock gates, 5% OCV and the uncertainties in, is to come within 5% of the period (44 ps) before routing is started.

Verification
------------

The specification and a reference model come first. Two Murphi models check the protocol's messages and the slice pipeline cycle by cycle (see the Rampion-SRA protocol models). The self-checking top-level bench is written from the specification by someone other than the RTL's author, and uses the reference model as its scoreboard. Its workload run measures ``snoop_rate`` (snoops taken per link_clk cycle), ``local_rate`` (local requests taken per core_clk cycle) and ``line_rate`` (forwarded lines per four link_clk cycles, in a window that holds only forwards), each 1.0 in a steady window. A directed run measures ``snoop_latency`` and ``dirty_latency`` in core cycles.
