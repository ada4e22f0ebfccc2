# early share of the slice's output arcs
# the slice's timing views hold one arc for each output, written from its late path. this session
# times the routed slice as the views are written (its func SDC without the input driver, its
# parasitics, one corner) and writes, for every output, the earliest and latest arrival and their
# ratio, which bounds the early derate that the top may give the views' arcs. it fails if an output
# has no path, or if the ratio falls under the derate named in FLOW_VIEW_EARLY_DERATE
# usage: FLOW_ROOT=. FLOW_LEVEL=rampion_slice FLOW_OUT=<slice build> FLOW_CORNER=SS|FF
#        FLOW_SDC=constraints/rampion_slice_func.sdc FLOW_VIEW_EARLY_DERATE=0.82
#        VIEW_RATIO_OUT=<file> openroad -no_init -exit scripts/view_early_ratio.tcl
source $::env(FLOW_ROOT)/flow/load.tcl
read_db $out/final.odb
source $root/flow/view_session.tcl

# arrival at an output by its latest (max) or earliest (min) path, or nothing without a path. a path
# end lives only until the next search, so the arrival is read at once
proc arrival_at {port delay} {
  set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set derate $::env(FLOW_VIEW_EARLY_DERATE)
set handle [open $::env(VIEW_RATIO_OUT) w]
puts $handle "output,earliest_ps,latest_ps,ratio"
set worst ""
set failures 0
foreach port [lsort -dictionary [lmap object [get_ports -filter "direction == output"] {get_full_name $object}]] {
  set latest [arrival_at $port max]
  set earliest [arrival_at $port min]
  if {$latest eq "" || $earliest eq ""} {
    puts "FAIL $port: no [expr {$latest eq "" ? "late" : "early"}] path"
    incr failures
    continue
  }
  set ratio [expr {$earliest / $latest}]
  puts $handle [format "%s,%.2f,%.2f,%.4f" $port $earliest $latest $ratio]
  if {$worst eq "" || $ratio < [lindex $worst 1]} {
    set worst [list $port $ratio]
  }
}
close $handle
if {$worst eq ""} {
  puts "FAIL no output timed"
  exit 1
}
lassign $worst port ratio
puts [format "corner %s: lowest early share %.4f at %s, derate %s" $::env(FLOW_CORNER) $ratio $port $derate]
if {$failures || $ratio < $derate} {
  puts "FAIL the views' early derate $derate exceeds the lowest early share"
  exit 1
}
puts "pass"
