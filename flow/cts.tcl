source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/cts.tcl
read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(FLOW_SDC)
flow_constraints
source $root/flow/settings/rc.tcl
set_dont_use $dont_use
lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
set_placement_padding -global -left $place_padding -right $place_padding

# trees
if {$level eq "rampion"} {
  source $root/flow/clock_top.tcl
} else {
  # the banks leave the tree while it is built, since the builder would give them a macro tree
  # of their own clocked well ahead of the flops, and hang on its nearest leaf afterwards
  set bank_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend bank_clocks $iterm
      $iterm disconnect
    }
  }
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets
  # each bank gets a driver of its own beside the nearest leaf's, on that leaf's input net: on the
  # leaf itself, a bank's 25 fF slowed the first pass's clock edge to 79.7 ps at TT
  source $root/flow/clock_leaves.tcl
  set bank_index 0
  foreach iterm $bank_clocks {
    set leaf [nearest_leaf $iterm]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_bank_driver] clkbuf_bank_$bank_index]
    set net [odb::dbNet_create $block clknet_bank_$bank_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/clk on [$buffer getName] beside [$leaf_driver getName]"
    incr bank_index
  }
}
global_connect
detailed_placement -max_displacement $detail_max_displacement

# port budgets move to the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold with the level's margin
repair_timing -setup -setup_margin $repair_setup_margin_cts -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin [dict get $repair_hold_margin $level] \
  -max_utilization $repair_hold_max_utilization
global_connect
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
estimate_parasitics -placement

write_db $out/5_cts.odb
set report_stage cts
source $root/flow/report.tcl
