source $::env(FLOW_ROOT)/flow/load.tcl
read_db $out/final.odb
set views $out

# the abstract is written once, from the slow corner's session
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rampion_slice.lef
}

# timing view of one corner
source $root/flow/view_session.tcl
write_timing_model -scene $corners -library_name rampion_slice_$corners -cell_name rampion_slice \
  $views/rampion_slice_$corners.lib
