# times the routed slice of one corner as its timing views are written: its parasitics, its func SDC
# without the clock port's driver (which write_timing_model would count into every arc), and the
# propagated clock. sourced after load.tcl and read_db
set ::timing_view 1
source $root/flow/settings/rc.tcl
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
