source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/route.tcl
read_db $out/5_1_grt.odb

# the top's router runs on 12 threads to shorten the flow's longest stage. the slice keeps the 8
# of its signed-off layout, since a route differs with the thread count
if {$level eq "rampion"} {
  set_thread_count 12
}

# the top's router held its last violations at the notch corner from about its 28th round to its
# 40th, so it stops at 40 and routes the nets at what is left afresh (below)
set droute_retries 2
if {$level eq "rampion"} {
  set droute_iterations 40
}

lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
if {![grt::have_routes]} {
  error "detailed route: the database holds no global route"
}

# a first pass may stop the router early, with FLOW_DROUTE_ITERATIONS, to get a database in time
if {[info exists ::env(FLOW_DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(FLOW_DROUTE_ITERATIONS)
}
source $root/flow/notch_tracks.tcl
set notch_shapes [notch_track_obstructions]
utl::teeStringBegin
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set route_log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "detailed route: no violation count in its log"
}

# nets named at a violation that the router left lose their wires and are routed again
set block [ord::get_db_block]
set retries 0
while {[lindex $counts end] > 0 && $retries < $droute_retries} {
  incr retries
  set nets {}
  set handle [open $out/reports/route_drc.rpt r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach word $sources {
        set net [$block findNet [regsub {^net:} $word {}]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  if {[dict size $nets] == 0} {
    puts "detailed route: no routed net named at the [lindex $counts end] violations left"
    break
  }
  puts "detailed route: [dict size $nets] nets at [lindex $counts end] violations routed again: [dict keys $nets]"
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::teeStringBegin
  detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  set retry_log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $retry_log]
  if {[llength $counts] == 0} {
    error "detailed route: no violation count in the log of its retry"
  }
}
notch_track_obstructions_remove $notch_shapes
check_antennas -report_file $out/reports/route_antennas.rpt

# a route that ends with violations or open nets stops the flow
set faults {}
if {[lindex $counts end] > 0} {
  lappend faults "[lindex $counts end] violations left, see route_drc.rpt"
}
if {![design_is_routed]} {
  lappend faults "nets left unrouted"
}
# a first pass may go on with violations left, so that sign-off sees every failure, when
# FLOW_ROUTE_DIRTY is set; the count stands in the route summary either way
set handle [open $out/reports/route_summary.txt w]
puts $handle "level $level\nroute_violations [lindex $counts end]\nroute_complete [design_is_routed]\nroute_retries $retries"
close $handle
if {[llength $faults] > 0} {
  if {[info exists ::env(FLOW_ROUTE_DIRTY)] && $::env(FLOW_ROUTE_DIRTY)} {
    puts "detailed route: going on with [join $faults {, }]"
  } else {
    write_db $out/5_2_route_failed.odb
    error "detailed route: [join $faults {, }]"
  }
}

# the routed database is kept ahead of the fill, so a fault there loses no routing
write_db $out/5_2_route_unfilled.odb
source $root/flow/settings/rc.tcl
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/5_2_route.odb
