Top channel registers
=====================

The top's second pass missed setup at SS by 177.2 ps at global route, on the device snoop channel from S3 to lsnp (run route-congestion). This run added a register stage to that channel, moved the slices' configuration copies off their load enable, and fixed the device snoop registers in place. All three top runs below used the slice's views from its global route of this pass (flow of 07aa640, with the repair margins in ps and the branch rule at minimum width).

Device snoop channel
--------------------

The channel from S3 runs about 550 um of wire to the lsnp pins. Placed beside the slices, the staging's merge onto lsnp missed. Fixed in the hub, the wire from S3 into it missed by 87.8 ps after the tree. A register stage now sits in the top between each slice's output register and its staging (260a0af). It needs no flow control, because an entry in it holds one of the slice's two credits.

In the first run with the stage (``build/rampion``, uncommitted work tree between 260a0af and 74f5976) the placer put each channel register next to its staging, both about halfway out along the strip:

::

    channel 3    n= 46 mean 326.0 114.0  x 300.6..350.1
    staging 3    n= 95 mean 253.5 114.6  x 148.6..323.9
    port         n= 50 mean 128.0 118.1  x 104.5..159.8

That run met timing on the channel, but a placement of the netlist with the configuration change as well (``build/rampion_c``, 74f5976) left staging 3 at x = 311 um and missed by 45.1 ps at placement from its head_valid into lsnp_addr, since the merge then spans every staging. The floorplan now fixes the eight stagings together at the bottom of the hub under the register files, and each channel register halfway between its slice's pins and its staging, in the strip beyond the clock lanes:

::

    device snoop channel 3: 47 registers around (387.6, 117.5), pins at (652.1, 95.5), staging at (128.2, 8.3)
    device snoop channel 7: 47 registers around (144.6, 246.8), pins at (64.9, 445.1), staging at (128.0, 15.3)

With every channel register fixed (``build/rampion_d``), placement met timing (+3.7 ps) and the tree stage +0.1 ps, but global route did not converge. After 50 extra iterations in 62 minutes it stopped with an overflow of 47 (35 on M6, 10 on M7), and a separate route of the same database found the overflowed tiles at the mouth of the long strip, x = 142 to 186 um and y = 98 to 118 um:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    violation type: Horizontal congestion ... capacity:24 usage:25 overflow:1
        bbox = (164.1600, 110.5800) - (164.7300, 111.1500) on Layer -

That is where the eight branches leave the gate cluster on M6 and M7 with double spacing, and where S0's channel registers had been fixed (x = 155 to 195 um). The first run, with the same trunk and every register free, converged there after 13 extra iterations. The floorplan now fixes only the channel registers of slices whose pins lie at least 300 um from their staging (S1, S2, S3, S6 and S7), and leaves S0's (194 um), S4's (182 um) and S5's (286 um) to the placer (``build/rampion_e``).

That did not cure it. Placement read +1.2 ps and the tree stage +0.6 ps setup and +1.7 ps hold, but a three-round route of its tree-stage database found the same tiles over (69), so the overflow belongs to the strip's mouth itself, where the long leg's buses, the branches and now the device snoop channels into the hub all pass. The first run had routed there after 13 rounds with the stagings out in the strip. Global route of the top now stops after 15 rounds and leaves the overflow to the detailed router (flow/route_global.tcl). In rampion_e it stopped at 107 (82 on M6, 22 on M7). Repair at global route then took its electrical margin (1,181 slew violations, 1,689 buffers) and its setup margin of 80 ps as far as +28.4 ps (2,789 endpoints under the margin before, 484 after), but its hold repair to 25 ps found 6,176 endpoints under the margin (worst -22.9 ps, u_slice0/evt_done_slot[2]) and had made no step after 45 minutes, so the run was stopped there. The top's hold margin at global route needs to come down again, or its hold repair to be bounded, before the next run; rampion_e has no detailed route.

Configuration copies
--------------------

With the device snoop channel met, the first run's worst paths ran from the core copy of the configuration into the slices' copies, through the compare that makes the load enable and its fan-out to 112 copy bits beside all eight slices: -26.3 ps after the tree and -72.4 ps at global route. Each slice copy now follows the core copy one cycle later with no enable (74f5976), and the configuration wake lasts a cycle longer to cover it.

Results
-------

================================== ================== ================== ==================
figure                             second pass        build/rampion      build/rampion_d
================================== ================== ================== ==================
RTL                                57a45d0            260a0af            74f5976
device snoop registers             placed freely      placed freely      all fixed
WNS at placement (SS)              -2.0 ps            -0.1 ps            +3.7 ps
WNS after the tree (SS)            -76.6 ps           -26.3 ps           +0.1 ps
hold after the tree (FF)           -2.7 ps            -1.3 ps            -0.7 ps
WNS at global route (SS)           -177.2 ps          -72.4 ps           not reached
hold at global route (FF)          +1.3 ps            +6.5 ps            not reached
global route overflow              0                  0                  47, stopped
detailed route violations          119, stalled       0                  not reached
================================== ================== ================== ==================

The rampion_c run was stopped after placement. The first run (``build/rampion``) was routed in detail as a test of the branches' new rule, although its configuration paths miss and its RTL is not the current one. The router went from 11,867 violations after its first iteration to 82 after the eleventh, 4 after the eighteenth and none after 28, in 1 h 45 min at 8 threads, against 13,347 and a stall at 119 with the double-width rule in the second pass.

Sign-off of the first routed top
--------------------------------

The first top (``build/rampion``, RTL 260a0af) was finished and run through sign-off's layout groups as a preview, since it was the first top routed without violations (``signoff run signoff/rampion.toml --only placement,grid,structure,lvs,macros,electrical,parasitics,corners,slack,crossings,routing,exceptions,constrained,clocks,sdc,drc,gatesim,power,ir``, not recorded). Its RTL lacks the configuration change, so equiv, rtl, bench, coverage and mutants were left out.

========================== ==============================================================================
group                      result
========================== ==============================================================================
placement, grid, macros    pass
structure, crossings       pass, with the listed unread inputs and scan_in crossing
lvs, routing, power        pass (power 83.0 mW)
drc                        pass, on 803 of the die's 4,015 windows that the deck sampled; the whole preview took 2 h 53 min
gatesim                    pass, every bench run on the final netlist
corners, parasitics        pass
sdc, constrained,          pass
exceptions
slack                      setup -88.2 ps at SS (127 endpoints), the merge of the free-placed stagings onto lsnp; hold -13.9 ps at SS from u_slice4's dsnp outputs into their channel registers, -7.4 ps at FF at buffer bank 5's data pins
electrical                 16 pins over the 320 ps slew limit at SS, worst 353.0 ps
clocks                     port registers within limits at every corner; one clock pin at 92.3 ps slew at TT (limit 60), the link reset synchronizer's first stage
ir                         13.8% on VDD and 12.3% on VSS (limit 2%), worst at the ingress register files and along the top rows of the hub by the inside corner
========================== ==============================================================================

Flat timing on the same top, with the slice's signed-off netlist and parasitics in every copy (``scripts/flat_timing.tcl`` run by hand for func at SS and FF, since ``make flat-timing`` first runs the whole sign-off of both levels), gave:

::

    setup  to_slice          -164.8                        20
    hold   from_slice         -48.2                        20
    FAIL flat timing func_SS: setup: worst slack -164.8 ps; hold: worst slack -48.2 ps
    FAIL flat timing func_FF: hold: worst slack -15.7 ps

The setup misses are the crossbar's snoop and local request channels into S3 (lreq_addr[1] into u_slice3/lreq_in[1], -164.8 ps), which the hierarchical run sees as -73.1 ps against the slice's input budget. This is review finding C2: the plan's channel budget does not hold for S3, and the snoop and local request channels to the far slices need the same register stage as the device snoop channel. The hold misses run from the slices' outputs into channel registers that the placer put next to the near slices (S0 and S4), where the slice's clock arrives about 20 ps before the hub's.

The picture top-routed.png is drawn from that top's routed DEF, with the same colours as top-route.png (run top-clock).

Crossbar leg stage, held back
-----------------------------

Following the flat timing above, the crossbar's snoop and local request channels were given one register stage per leg (523f2f2): a copy for S0 to S3 and one for S4 to S7, each holding its four slices' valids and one copy of the channels' data, kept apart in synthesis (104 registers a leg), and fixed by the floorplan halfway between the hub's centre and the leg's far slice (5ed7122, run to the floorplan stage only). A review of the changed plan found no fault in credits, ordering, wake, reset, scan or latency, and one placement weakness that the floorplan then addressed. The bench passed 17 of 17 with a snoop response at edge 11 and the first dirty beat at edge 13, and coverage stayed at 100%, but CI's mutant check on the changed RTL caught 25 of 30 (83.3%, at least 85%):

::

    FAIL  mutants      1 of 2 items passed, 776 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 16 (all): rtl/slice/rampion_slice_lock_match.sv:32: u_slice2.u_local_match.slot_set[94] inverted in 'next_set == slot_set[j]', in the logic of u_slice2.u_snoop_match.next_match

The change was reverted (7315f31) and came back once the bench's locks and drains run chained locks through every slot and caught the survivor: the mutant check then caught 26 of 30 (86.7%) and 18 of 20 in control logic, with the bench at 17 of 17 (doc/verification.rst). No top was placed with it.

The top of the current RTL (094eccc, leg stage in place) was then placed and given its tree in ``build/rampion_g``, with every fixed group in place (device snoop stagings, the far slices' channel registers and both leg stages). Placement read -0.9 ps at SS (TNS -0.9 ps) on the response egress's staging merge, and -7.1 ps hold at FF. After the tree it reads -0.1 ps setup at SS, on a crossbar-internal path, and +0.7 ps hold at FF; the configuration copies' paths, now bare wire from the core copy, have 0.0 and +0.1 ps. The hub's registers arrive at 522.9 to 553.8 ps and link_clk's at 123.3 to 155.2 ps. Global route and everything after were not run in this pass.

