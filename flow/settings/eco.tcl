# hold at both corners with 5 ps in hand, by a delay cell ahead of each failing load pin. the flow's
# hold repair uses BUFx2 in RVT, and the kit's HB delay cells stay barred with the other bars
set eco_hold_margin 5
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_rounds 4

# a delay cell goes in only where setup at SS keeps this much, since one BUFx2 in RVT adds about
# 27 ps there. a slew buffer speeds its long net about as much as it delays it, so it takes less
set eco_setup_guard 40
set eco_slew_setup_guard 20

# slew 10 ps under the kit's 320 ps limit, since the rerouted nets are extracted again afterwards.
# a weak buffer is upsized along the ladder, any other driver gets a buffer of its own beside it
set eco_slew_limit 310
set eco_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set eco_buffer_ladder {BUFx6f BUFx12f BUFx16f}
set eco_slew_buffer BUFx6f_ASAP7_75t_L
set eco_slew_rounds 3

# a buffer of BUFx12f or more whose net spans this much (um, half perimeter) gets a repeater, since
# its slew comes from the wire. three nets of the routed top crossed slice 0 in the 0.54 um strip
# between the slice and the die edge, 134 um of M2 at 5.2 kohm, and BUFx12f to BUFx16f took 5 ps
# off a 370 ps slew there
set eco_repeater_from BUFx12f
set eco_long_net 100
set eco_repeater_cell BUFx6f_ASAP7_75t_R

# a strip narrower than this (um) between a block and the die edge is obstructed for the global
# router, so that the long half of a split net goes over the block on M6 or M7. the obstruction
# reaches as far into the block, since a slice's own obstruction starts 0.25 um inside its edge,
# and leaves M5 open for the slices' pins along that edge
set eco_edge_strip 2
set eco_strip_layers {M2 M3 M4}

# a setup miss at SS of up to eco_setup_reach (ps) is mended by faster sizes or flavours on its worst
# path until it keeps eco_setup_target, which covers the reroute of the resized cells' nets. on the
# routed top of d3b610a (rampion_x) one path from u_slice6 to the buffer unit read -30.8 ps after
# routing (+21.0 ps was the worst at global route) through an AND4x1 and an AND5x1 that each drove
# 10 to 15 fF of wire; their x2 sizes alone took it to +37.9 ps. on the routed top of 9b66bda two
# copies of the free-slot minimum into the slices (slice_free_min) read -50.5 and -40.8 ps after the
# clock trim, each at the end of a repeater chain whose weakest stages drove long wires; a probe with
# no limit mended both by three resizes (+10.7 and +15.3 ps). a routed top with the early registers'
# chain read another copy, slice_age_max[26], at -69.2 ps, on the same kind of path as
# slice_age_max[29] (-42.9 ps, mended by three resizes), so misses up to 80 ps are taken
set eco_setup_reach 80
set eco_setup_target 5
set eco_setup_rounds 3

# flavours from slow to fast: at SS a BUFx2 takes 24.4 ps in RVT, 19.1 in LVT and 16.1 in SLVT (the kit's
# views, 5 ps input slew and 1.44 fF)
set eco_flavours {R L SL}

# a register that still misses after the sizing may capture later by this cell ahead of its clock pin
set eco_skew_cell BUFx2_ASAP7_75t_R

# clock trim after routing: each hub and memory chain is brought within this many ps of the window's
# middle by flavours alone, as long as setup at SS keeps this floor (or its worst before the trim)
set eco_clock_tolerance 3
set eco_clock_setup_floor 5
# corner balance after the trim: at most this many flavour swaps. a slice's sinks lie this far after
# its clock pin, in ps with the constraints' derates, {shortest early, longest late} at each corner,
# as the clock table reads the routed slice's own tree
set eco_balance_swaps 60
set eco_slice_insertion {SS {119.2 166.3} FF {75.1 105.0}}

# a stage on a path still short of eco_setup_target after the sizing, with an output edge slower
# than eco_split_slew (ps, at SS) on a net of one load that spans eco_split_span (um, half
# perimeter), gets a repeater halfway, as long as hold at its output keeps eco_split_hold_floor (ps)
set eco_split_slew 100
set eco_split_span 40
set eco_split_cell BUFx6f_ASAP7_75t_SL
set eco_split_hold_floor 20

# a register that launches a miss left after the sizing may take its clock from this driver of its
# own, fed from its leaf driver's input net; a clock buffer of the tree's flavour with little load
set eco_launch_cell BUFx4_ASAP7_75t_L
