source $::env(FLOW_ROOT)/flow/load.tcl
read_db $out/final.odb
source $root/flow/settings/rc.tcl
read_spef $out/final.spef

# the constraints of one mode as the routed level reads them, every port budget resolved to a number
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_HANDOFF_SDC)

# write_sdc names each derated library cell by the library of this session's corner, which the other
# corners' libraries do not match, so the library is left open
set handle [open $::env(FLOW_HANDOFF_SDC)]
set text [read $handle]
close $handle
set opened [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set handle [open $::env(FLOW_HANDOFF_SDC) w]
puts -nonewline $handle $text
close $handle
puts "handoff: $opened library cell names left open to every library"
