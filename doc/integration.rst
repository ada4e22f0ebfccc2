Rampion-SRA integration
=======================

The chip sees Rampion-SRA as one hard block, ``rampion``, an L-shaped layout that contains the eight hardened set slices (``rampion_slice``, instances ``u_slice0`` to ``u_slice7``), the eight 256x64 buffer banks and the five 64x64 register files. Each slice contains two 256x128 line-state banks. The block takes three clocks and three asynchronous resets, and every port is registered next to its pin. Its ports, messages, registers and reset behaviour are given in the Rampion-SRA interface manual, and its floorplan, clocking and budgets in the Rampion-SRA plan. The figures below come from sign-off's whole run on the routed top of 893758d (``signoff run signoff/rampion.toml --record -j 12``, not recorded) and the project's own checks on the same layout, as recorded in the run record Top laid out again for the crossbar's line hold (Split far leaves and the corner balance). That layout holds the crossbar's ordering hold as the interface manual gives it (Order and crossings). It is not signed off: that run passed 28 groups and failed levels, since the slice's GDS had been streamed again and no run of the slice had judged those bytes, and record, since a run that records compares no figure. The power below is therefore that of the last signed-off top, ``rampion_z2``, in which each slice counts with its own run.

Hand-off set
------------

``make handoff`` writes the files below into ``build/handoff/``. The timing models and SDC files are written by OpenROAD sessions on the final database with its extraction read back.

============================ ============================================================ ==============================================
file                         contents                                                     written by
============================ ============================================================ ==============================================
rampion.gds                  layout of the routed top, slice layout included              KLayout from the final DEF, the kit's cell GDS and rampion_slice.gds
rampion.lef                  abstract of the routed top, obstructions drawn as the L      write_abstract_lef -bloat_occupied_layers, in the SS session
rampion_{SS,TT,FF}.lib       timing models of the routed top in func mode, one per corner write_timing_model, one session per corner
rampion.v                    final netlist, without fill and taps                         the final stage
rampion.spef                 extraction of the final database                             OpenRCX with the kit's rules
rampion_func.sdc             func constraints as OpenSTA reads them on the routed top     write_sdc
rampion_shift.sdc            shift constraints, likewise                                  write_sdc
rampion_slice.gds            layout of the routed slice                                   KLayout from the slice's final DEF
rampion_slice.lef            abstract of the routed slice                                 write_abstract_lef, in the SS session
rampion_slice_{SS,TT,FF}.lib timing models of the routed slice in func mode               write_timing_model, one session per corner
rampion_slice.v              final netlist of the slice                                   the slice's final stage
rampion_slice.spef           extraction of the slice's final database                     OpenRCX with the kit's rules
rampion_slice_func.sdc       the slice's func constraints                                 write_sdc
rampion_slice_shift.sdc      the slice's shift constraints                                write_sdc
clock_table.txt, .csv        insertion delay and skew of the trunk and the nine regions    ``make clock-table``, which ``make signoff`` runs
                             at SS and FF, with and without the 5% derate
MANIFEST.txt                 sha256 and source of every file above                        the hand-off check that ``make handoff`` runs
============================ ============================================================ ==============================================

The written SDC files hold every port budget as a number, so they are read without any of the project's Tcl. The timing models are written from the func SDC with set_driving_cell left out, because write_timing_model counts an input's driver into every arc. The chip's own drivers therefore apply when the models are used. The models list VDD and VSS as input pins without arcs, beside the signal pins. write_sdc names a derated library cell by the library of its session's corner, so the hand-off step leaves the library open (``get_lib_cells {*/rampion_slice}``), as in the project's own constraints. One set of RC rules is used for every corner, so one SPEF serves SS, TT and FF. The clock table is taken into the set only when both of its corners passed, in a run newer than the top's final database.

The kit has no layout for the SRAMs (fakeram_256x64 and fakeregfile_64x64 at the top, fakeram_256x128 in the slice). The GDS is streamed with those cells allowed empty, so they appear in it as references to their LEF abstracts only. Sign-off's DRC and LVS treat them as black boxes taken at their LEF pins, and the chip must supply their layout or keep them as black boxes in its own checks.

Outline and placement
---------------------

The die is an L of 721.872 x 548.64 um (153,224 um2). Its corners are (0, 0), (721.872, 0), (721.872, 123.04), (151.328, 123.04), (151.328, 548.64) and (0, 548.64). The notch at the upper right, above the long leg and to the right of the short leg, is kept for the host link controller, and (151.328, 123.04) is the inside corner of the notch.

========================================== ======= =========================================================
pins                                       layer   place (um)
========================================== ======= =========================================================
core_clk                                   M7      inside corner, on the notch's horizontal edge at x = 152.3
hrsp_*                                     M5      notch's horizontal edge (y = 123.04), x = 153.6 to 184.5
link_clk, hsnp_*                           M4      notch's vertical edge (x = 151.328), y = 124.0 to 142.9
lreq_*, lsnp_*, lwb_*                      M5      bottom edge under the hub, x = 2.0 to 62.4
apb_clk, rst_apb_n, apb_*                  M5      top edge of the short leg (y = 548.64), x = 137.4 to 149.2
rst_core_n, rst_link_n, test_mode, scan_*  M4      left edge of the hub (x = 0), y = 2.0 to 16.0
========================================== ======= =========================================================

The top routes signals on M2 to M7, with its clock nets above the leaves on M6 and M7, and it uses M8 and M9 for power only. The slices route on M1 to M5, and the top crosses them on M6 and M7. The abstract obstructs every layer, M1 to M9 included, over the L, so the chip routes nothing over the block and meets it only at its edge pins and its supply pins. The notch is free on every layer.

Power
-----

The block has one supply, VDD, and one ground, VSS. Both are pins on M9, in vertical straps 1.6 um wide, one VDD and one VSS strap in every 5.4 um with 0.4 um between them, which gives 133 pin shapes for VDD and 134 for VSS. M8 carries the same straps horizontally beneath them. Each slice takes its supply from the top's M6 and M7 straps onto its 25 VDD and 25 VSS pin shapes on M5.

Power on ``rampion_z2`` was 248.6 mW at TT (0.7 V) in func mode, on the testbench's workload run (3,980.77 ns). Of it, 226.2 mW is macro power, in which each slice counts with the 20.53 mW of its own sign-off run. The SRAMs count only with what their Liberty and sign-off's per-macro figures give (2 mW for each 256x64 bank and 1 mW for each 64x64 file), so the power and the drop below are estimates.

Static drop was analysed with ideal supplies held on every M9 pin shape at the top, and on every M5 pin shape in the slice. The two levels' drops add, so the worst case of each rail is at most the sum of both levels. The requirements hold each rail to 3%, and the plan (Budgets) shares that out as 2.0% to the top and 1.0% to the slice.

======= ========================================== ============= ============ ==============
rail    top (worst point)                          slice         sum          limit
======= ========================================== ============= ============ ==============
VDD     1.53%, 10.7 mV near (149.8, 122.0) um      0.16%         1.69%        3%
VSS     1.56%, 10.9 mV at clock_hub_delay_3_0      0.19%         1.75%        3%
======= ========================================== ============= ============ ==============

These figures start at the M9 pins. The drop of the chip's grid ahead of them is not part of them, and a chip grid that feeds only some of the straps adds drop inside the block that these figures do not show.

Clocks
------

Each clock is created on its own port, and the regional slice and buffer clocks are derived inside the block from core_clk. The insertion delays below are the late arrivals at the sinks without derate, from the clock table on the top of 893758d.

=========== ============ =============== ======================= =============== ======================
clock       period (ps)  SS sinks (ps)   SS port registers,      FF sinks (ps)   FF port registers,
                                         mean (ps)                               mean (ps)
=========== ============ =============== ======================= =============== ======================
core_clk    888.8        519.8 to 545.8  537.4                   301.8 to 354.5  315.6
link_clk    1000         136.5 to 170.2  144.5                   76.3 to 99.1    82.7
apb_clk     10000        61.4 to 63.9    63.2                    34.7 to 37.4    36.7
=========== ============ =============== ======================= =============== ======================

With the 5% derate the latest core_clk arrival at SS is 573.1 ps, inside the limit of 595 ps, and the skew over all 38,143 core_clk sinks is 91.6 ps at SS and 90.0 ps at FF, inside 100 ps. The chip's tree must treat each clock pin as a sink that already carries this insertion, and balance the block's port registers (the mean above) against the registers of the device cache, the host link controller and the APB master that exchange data with them.

The three clocks are asynchronous to one another (the plan, Clocks). The SDC has no clock groups. Paths between core_clk and link_clk, and between core_clk and apb_clk, end on synchronizers or on registers qualified by one, and are bounded by set_max_delay -ignore_clock_latency 888.8 ps with hold cut. The chip needs no phase relation between the clocks, but must keep those bounds in any timing of its own through the block's netlist. The block assumes a setup uncertainty of 27 ps on core_clk and 30 ps on link_clk and apb_clk, and a hold uncertainty of 8 ps on all three. Jitter at the clock pins beyond these figures is not covered.

Resets and port timing
----------------------

rst_core_n, rst_link_n and rst_apb_n are active low, asserted asynchronously and synchronized by two stages in their own domains, and rst_link_n is also synchronized into core_clk. Every flop has a synchronous reset, so the clocks must run while a reset is asserted. The minimum lengths (16 core_clk cycles, 16 link_clk cycles and 4 apb_clk cycles) and the effect of each reset are specified in the interface manual (Resets), together with what the chip's reset control must tell the device cache and the host. The wire from each reset pin to its synchronizers is bounded to one period of the fastest clock that samples it (888.8 ps for rst_core_n and rst_link_n, 10000 ps for rst_apb_n), and the minimum lengths count from the pins on that basis.

============================================ ========== ============================ =================
ports                                        clock      input and output delay (ps)  minimum delay
============================================ ========== ============================ =================
hsnp_*, hrsp_*                               link_clk   350                          0
lreq_*, lsnp_*, lwb_*                        core_clk   400                          0
apb_*                                        apb_clk    5000                         0
scan_in, scan_out [0:32]                     core_clk   4000 in shift, false in func 0
scan_in, scan_out [33]                       link_clk   4000 in shift, false in func 0
scan_in, scan_out [34]                       apb_clk    4000 in shift, false in func 0
============================================ ========== ============================ =================

The other ports keep the same budgets in both modes. The delays are set with the sign-off command's at_mean_arrival procedure, so they count from the mean clock arrival at the block's port registers and not from the clock pin. For the chip, the budget is the time between the clock edge at those registers (537.4 ps after the core_clk pin at SS, the clock table's mean) and the data at the pin, so any skew between the neighbour's registers and the block's port registers comes out of the neighbour's share. Because every minimum delay is 0, data from the neighbour must not change before that same edge. Every input, clocks included, is assumed driven by a BUFx4_ASAP7_75t_R, and every output drives 10 fF. A weaker driver or a larger load needs the block timed again with the chip's own values.

Test
----

The block has 35 scan chains of mux-D flops, each within one clock domain. Chains 0 to 31 are the slices' own chains, four in each slice (slice i, chain j is chain 4i+j), and chains 32, 33 and 34 are the top's core_clk, link_clk and apb_clk chains. The chain ports are scan_in[34:0] and scan_out[34:0] on the left edge of the hub. In the shift mode all three clocks run at 100 MHz, and scan_en and test_mode are both 1. The shift SDC holds both at 1 by case analysis, which opens every regional gate through its test enable and holds the synchronized resets inactive. The func SDC holds both at 0, and the chip must hold them low in functional operation. The scan flush on the final netlists of the top of 893758d passes through all 35 chains in 5,165 shift cycles at 10 ns, the longest chain plus 256 (the Rampion-SRA gate-level simulation, Scan flush).

The timing models are written in func mode, in which the scan ports are false paths, so they carry no scan port timing and no shift timing. The shift mode can be timed on rampion.v and rampion.spef, with rampion_slice.v and rampion_slice.spef linked and rampion_shift.sdc read.

Sign-off figures
----------------

The table gives sign-off's figures on ``rampion_z2``, the last signed-off top. On the top of 893758d sign-off's slack group reads +5.1 ps setup at SS and +4.2 ps hold at FF (36 of 36 items), and its clocks, routing, lvs and drc groups pass; its other figures were not read into this table.

============================ ===================================================================
item                         figure on ``rampion_z2``
============================ ===================================================================
setup, func                  +2.9 ps at SS, +141.7 ps at TT, +189.4 ps at FF
hold, func                   +15.3 ps at SS, +12.4 ps at TT, +5.1 ps at FF
setup, shift                 +469.2 ps at SS, hold as in func
register clock slew at TT    at most 51.4 ps over 5,701 registers
worst slew at SS             305.7 ps (limit 320 ps)
routing, LVS                 no open, short or rule violation on 38,263 signal nets
DRC                          pass on 803 of the die's 4,015 windows, the others not run, and 291,187
                             markers in 19 rules that stock blocks break too not judged
============================ ===================================================================

Known limits
------------

* The abstract's SIZE is the outline's bounding box (721.872 x 548.64 um), as LEF requires, while its obstructions are drawn as the L. write_abstract_lef with -bloat_occupied_layers obstructs every layer over the whole box, the notch included, so the views step draws each obstruction again as the outline's polygon, and the hand-off check refuses an abstract whose obstructions reach outside the outline. A chip tool that reads SIZE alone as the block's extent will still keep the notch free.
* The regional gates' clock pins, on the net of the shared trunk stage, read 54.1 to 78.9 ps of clock slew at TT on the flow's extraction of ``rampion_z2`` (not measured again on the current layout, whose tree stage builds the trunk the same way), and four of them (slice gates 0, 1, 4 and 5) are over the 60 ps to which sign-off holds registers. Neither sign-off nor the SDC checks these pins. The cause is the resistance of that routed net (the run record Top with the new grid, Gate clock slew).
* Setup at SS has 5.1 ps of margin and hold at FF 4.2 ps. core_clk jitter beyond the 27 ps of setup uncertainty and the 8 ps of hold uncertainty would take these margins first.
* The SRAM timing views are typical only. The kit's fakeram_256x64 and fakeram_256x128 views are read unchanged at every corner, and fakeregfile_64x64 has only the project's own typical view, so all three take a 10% early and late derate, and the timing through them is an estimate.
* The slice's timing views carry one arc per output, written from late paths. The top's SDC gives them an early derate of 0.82, which lies under the routed slice's lowest early share (0.824 at SS, 0.856 at FF). A chip that times the top with the slice's views must keep that derate, which rampion_func.sdc and rampion_shift.sdc carry, and flat timing with the slices' netlists needs none.
