source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/route.tcl
source $root/flow/settings/eco.tcl
read_db $out/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
apply_route_adjustment $route_adjustment $signal_low $signal_high
source $root/flow/settings/rc.tcl

# the extraction of the routed database, written by a session of its own, read for each corner
foreach corner $corners {
  read_spef -corner $corner $out/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_constraints
set_propagated_clock [all_clocks]
set_max_transition $eco_slew_limit [current_design]

# the slices' and memories' views give their pins no slew limit, as sign-off reads them, so the
# design limit that sets the margin here must not reach them either
proc slew_pins {file} {
  report_check_types -scenes SS -max_slew -violators -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline -line {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $text]
  if {[llength $pins] / 2 != [regexp -all {VIOLATED} $text]} {
    error "eco: unparsed lines in $file"
  }
  set names {}
  foreach {line name} $pins {
    set iterm [find_iterm $name]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend names $name
    }
  }
  return $names
}

proc setup_slack {pin} {
  set slack 1e30
  foreach path [find_timing_paths -through $pin -path_delay max -scenes SS -group_path_count 1] {
    set slack [expr {min($slack, 1e12 * [$path slack])}]
  }
  return $slack
}

proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc find_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc eco_summary {stage} {
  global out eco_slew_limit
  set lines [list [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]]
  foreach corner {SS FF} {
    lappend lines [format "hold_wns_[string tolower $corner]_ps %.1f" \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  lappend lines "slew_over_${eco_slew_limit}_ss [llength [slew_pins $out/reports/eco_${stage}_slew.rpt]]"
  set handle [open $out/reports/eco_${stage}_summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "eco $stage: [join $lines {, }]"
}

eco_summary in
report_checks -scenes SS -path_delay min -group_path_count 10 -digits 1 > $out/reports/eco_in_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $out/reports/eco_in_hold_ff.rpt

# cells of an earlier pass stay where they are
set earlier {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    dict set earlier [$inst getName] 1
  }
}

remove_fillers
global_route -start_incremental
set resized {}
set skipped {}
set count 0

# slew: upsize weak buffers, buffer any other driver. a net split by a new buffer keeps no true
# parasitics in this session, so later rounds only step the upsized buffers further
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  set nets {}
  foreach name [slew_pins $out/reports/eco_slew_$round.rpt] {
    set net [[find_iterm $name] getNet]
    dict set nets [$net getName] $net
  }
  set edits 0
  dict for {net_name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {$round > 1 && ![dict exists $resized $inst_name]} {
      continue
    }
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      set strength [lsearch $eco_buffer_sizes $size]
      set target ""
      foreach rung $eco_buffer_ladder {
        if {[lsearch $eco_buffer_sizes $rung] > $strength} {
          set target $rung
          break
        }
      }
      if {$target ne ""} {
        puts "eco slew: $inst_name $master to ${target}_ASAP7_75t_$flavour on $net_name"
        replace_cell [get_cells $inst_name] ${target}_ASAP7_75t_$flavour
        dict set resized $inst_name 1
        incr edits
        continue
      }
    }
    if {$round > 1} {
      lappend skipped "slew $net_name"
      continue
    }

    # a driver that cannot be upsized, a slice or a port among them, gets a buffer beside it
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      set driver_pin [get_ports [$bterm getName]]
      lassign [$bterm getFirstPinLocation] found x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
      set driver_pin [get_pins [$driver getName]]
      set location [pin_location $driver]
    }
    set slack [setup_slack $driver_pin]
    if {$slack < $eco_slew_setup_guard} {
      puts [format "eco slew: %s left, setup %.1f ps" $net_name $slack]
      lappend skipped "slew $net_name"
      continue
    }
    incr count
    incr edits
    puts [format "eco slew: %s behind the driver of %s, setup %.1f ps" $eco_slew_buffer $net_name $slack]
    insert_buffer -net [get_nets $net_name] -buffer_cell $eco_slew_buffer -location $location \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  }
  if {$edits == 0} {
    break
  }
}

# hold: a delay cell ahead of each load pin short of the margin at either corner
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set ends {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set name [get_full_name [$path pin]]
      set slack [expr {1e12 * [$path slack]}]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  puts "eco hold round $round: [dict size $ends] endpoints under $eco_hold_margin ps"
  set handle [open $out/reports/eco_hold_$round.txt w]
  set inserted 0
  dict for {name slack} $ends {
    puts $handle [format "%s %.1f" $name $slack]
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
      lappend skipped "hold port $name"
      continue
    }
    set setup [setup_slack [get_pins $name]]
    if {$setup < $eco_setup_guard} {
      puts [format "eco hold: %s left at %.1f ps, setup %.1f ps" $name $slack $setup]
      lappend skipped "hold $name"
      continue
    }
    incr count
    incr inserted
    insert_buffer -load_pins [get_pins $name] -buffer_cell $eco_hold_cell -location [pin_location $iterm] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  }
  close $handle
  if {$inserted == 0} {
    break
  }
}

# legalise the new and resized cells alone, every other cell held where it stands
set changed $resized
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && ![dict exists $earlier [$inst getName]]} {
    dict set changed [$inst getName] 1
  }
}
puts "eco: [dict size $changed] cells added or resized ([dict size $resized] resized)"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $detail_max_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# the changed cells' nets are routed afresh, every other wire stays
set rerouted {}
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt
write_db $out/5_3_eco_grt.odb

# an ECO route can stop on a pin without access (DRT-1231) on nets it did not touch; their wires go
# too and the route runs once more
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets {}
  if {[string match *DRT-1231* "$message $route_log"] && $attempts < 3} {
    foreach word [regexp -all -inline {\S+} "$message [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]"] {
      set net [$block findNet [string trim $word {'",.:()}]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    write_db $out/5_3_eco_failed.odb
    error "eco route: $message"
  }
  puts "eco route: DRT-1231, [dict size $nets] more nets routed afresh: [dict keys $nets]"
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
}

set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "eco route: no violation count in its log"
}
set violations [lindex $counts end]
set handle [open $out/reports/eco_route_summary.txt w]
puts $handle "cells_changed [dict size $changed]\ncells_resized [dict size $resized]\nnets_rerouted [dict size $rerouted]"
puts $handle "route_violations $violations\nroute_complete [design_is_routed]\nroute_attempts $attempts"
foreach entry $skipped {
  puts $handle "left $entry"
}
close $handle
if {$violations > 0 || ![design_is_routed]} {
  write_db $out/5_3_eco_failed.odb
  error "eco route: $violations violations, complete [design_is_routed]"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/5_3_eco.odb

# the result extracted again, after the write since extraction drops the router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco.spef
}
eco_summary out
report_checks -scenes SS -path_delay min -group_path_count 10 -digits 1 > $out/reports/eco_out_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $out/reports/eco_out_hold_ff.rpt
report_checks -scenes SS -path_delay max -group_path_count 10 -digits 1 > $out/reports/eco_out_setup_ss.rpt
