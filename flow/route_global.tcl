source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/cts.tcl
source $root/flow/settings/route.tcl
read_db $out/5_cts.odb
set block [ord::get_db_block]
source $root/flow/settings/rc.tcl
set_dont_use $dont_use
lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
set_placement_padding -global -left $place_padding -right $place_padding
apply_route_adjustment $route_adjustment $signal_low $signal_high
source $root/flow/notch_tracks.tcl
set notch_shapes [notch_corner_obstructions $signal_low $clock_low]

# constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_constraints
set_propagated_clock [all_clocks]

# the buffer banks' data pins lost 15.4 ps of hold from global route to the extracted layout of the
# first routed top (8 ps margin here, -7.4 ps at FF in sign-off's preview), behind the banks' clock
# delay chains, so the flow asks 12 ps more at their clock pins: 20 ps in place of the
# constraints' 8. repair only; sign-off reads the constraints unchanged
if {$level eq "rampion"} {
  set_clock_uncertainty -hold 20 [get_pins u_buffer.g_bank*.u_bank.u_ram/clk]
}

# the top's strip mouth, where the branches leave the gate cluster beside the device snoop
# channels into the hub, kept an overflow of 47 to 69 after 50 rounds that took an hour, so the top
# stops after 15 rounds and leaves what remains to the detailed router
set congestion [expr {$level eq "rampion" ? {-congestion_iterations 15 -allow_congestion} : {}}]
global_route {*}$congestion -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on routed estimates, each round followed by an incremental route
repair_design -max_utilization $repair_max_utilization -slew_margin [dict get $repair_slew_margin $level] \
  -cap_margin $repair_cap_margin
global_route -start_incremental
global_connect
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental {*}$congestion -congestion_report_file $out/reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin [dict get $grt_setup_margin $level] -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin [dict get $grt_hold_margin $level] \
  -max_utilization $repair_hold_max_utilization
global_route -start_incremental
global_connect
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental {*}$congestion -congestion_report_file $out/reports/grt_congestion_timing.rpt
check_placement -verbose

# the kit states no antenna rules, so this reads nothing but is kept as the flow's record
check_antennas -report_file $out/reports/grt_antennas.rpt

foreach shape $notch_shapes {
  odb::dbObstruction_destroy $shape
}
estimate_parasitics -global_routing
write_db $out/5_1_grt.odb
set report_stage grt
source $root/flow/report.tcl
