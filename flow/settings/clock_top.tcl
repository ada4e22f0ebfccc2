# arrival window of every core_clk sink at SS without derate, in ps
set clock_sink_window {515 560}

# insertion of the slice's own tree from its clk pin to its sinks at SS without derate, in ps, as
# the signed-off slice's shortest and longest; the slice pins aim at the middle of the window less
# this range (383 to 405 ps), so it must follow the routed slice
set clock_slice_insertion {132 155}

# root buffer at the inside corner, which drives the nine gates and the hub's delay chains
set clock_root_buffer BUFx16f_ASAP7_75t_L

# delay stages between the root buffer and the gates, shared by every core_clk sink, behind a second
# root-sized driver. on the routed top of d3b610a the derated skew over all core_clk sinks read
# 104.4 ps at SS with only the root buffer shared (11.2 ps credited). the branches carried four trim
# stages of about 21 ps; three shared stages and the driver put the slice pins at 410 to 427 ps
# with no trim stage left, against a goal of 394, so one stage goes ahead of the split
set clock_shared_delays 1

# delay chains ahead of the hub's trees, the memories and every branch; a small buffer gives a
# fine step to trim arrivals by
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_trim_rounds 6
# repeaters carry a chain's wire in hops of at most this length, in um, and the delay buffers stand
# at most the pitch apart at the hops' ends; delay buffers spread over a long way gave the far
# regions stages of up to 76 ps, and routing moved such a chain by up to 47 ps
set clock_chain_hop 60.0
set clock_chain_pitch 3.0
set clock_chain_repeater BUFx12f_ASAP7_75t_L

# branches: hops of about 100 um between equal buffers, the last of which drives the slice pin
set clock_branch_buffer BUFx12f_ASAP7_75t_L
set clock_branch_end_buffer BUFx16f_ASAP7_75t_L
set clock_branch_hops 5
# lanes inside the strips, S0 to S3 by y in the long leg and S4 to S7 by x in the short leg, in um
set clock_branch_lanes {97.0 99.5 102.0 104.5 133.0 135.5 138.0 140.5}
# a branch that doubles back runs its return this far beside its outward lane
set clock_branch_return_offset 1.2
# end buffers stand this far outside the slice edge that carries the clk pin
set clock_branch_end_offset 1.0

# double spacing on the branches, whose hops run on M6 along the long leg and on M7 up the short
# one. the width stays at the minimum, because M6 and M7 allow only 32, 160, 288, 416 and 544 nm and
# the router could not finish a 64 nm branch; each leg is timed as wire of its layer with the
# resistance divided by the width factor
set clock_branch_layers {long M6 short M7}
set clock_branch_width 1
set clock_branch_ndr_width {M1:M7 *1}
set clock_branch_ndr_spacing {M1:M5 *1 M6:M7 *2}

# the tree builder, for the hub's registers, link_clk and apb_clk
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_cluster_size 20
set clock_tree_cluster_diameter 25

# hub registers hang on one tap per square of this size, in um, each with its own chain
set clock_hub_region 80.0
# early registers: the stagings' head-valid registers launch the response egress's pick, which pops
# every staging, writes the done queue and loads the message registers through the longest logic of
# the top, while their own inputs have over 100 ps of setup to spare. they hang on a region of their
# own, whatever their place, aimed below the window's middle (537.5 ps) so that the pick's paths
# gain the difference. the goal stays far enough above the window's floor that the region's earliest
# register, about 8 ps under the region's mean once routed, keeps the derated skew over all core_clk
# sinks: with the 5% derate and the early side's input capacitance range, an earliest register at
# 515 ps against a latest at 555 ps reads about 101 ps, against the limit of 100
set clock_early_registers {u_egress.g_staging*.u_staging.head_valid*}
set clock_early_goal 527.0
set clock_hub_delays 10
set clock_memory_delays 18
# last cell of a hub or memory chain; a memory's clock pin (about 25 fF) or a small region's
# registers are too much load for the delay buffer
set clock_tap_driver BUFx8_ASAP7_75t_L
# stage delay to trim by while no chain has a stage to measure it on, in ps
set clock_delay_step 18.0

# fine trim below one stage: the last delay buffer and the driver of every chain take the pair of
# sizes that brings its sinks nearest the goal. in this kit the sizes do not order by delay
# (BUFx12f is faster than BUFx16f and BUFx24, BUFx6f than BUFx8), so each pair is timed
set clock_fine_delay_buffers {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_fine_drivers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# a chain whose best pair leaves it further than this from the goal, in ps, moves by a stage
set clock_fine_tolerance 3.0
# a driver size may not slow the edge at its load past this, in ps at SS, or past the nominal size's
# where that is slower; a branch's first hop keeps at least the edge of its BUFx12f, since a BUFx8
# there left 61.5 ps at TT on placement estimates
set clock_fine_slew 30.0

# leaves of a hub region: the tree builder joins its last level to the leaves with wires of very
# different length, and one 80 um region spread 31 ps on that alone. a leaf earlier than the
# region's latest by more than the gap, in ps, gets a delay buffer, and the delay buffer takes one
# of the fine trim's sizes and the leaf one of those below; together they move a leaf of 20
# registers by 6 to 18 ps
set clock_leaf_gap 5.0
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# slowest edge at a register clock pin that a leaf size may give, in ps at SS without derate
set clock_leaf_slew 45.0
# a leaf net whose farthest register lies further than this from its driver, in um, gets a driver
# of its own among its registers; the clock slew limit of 60 ps at TT was broken at 62 um
set clock_leaf_reach 40.0
