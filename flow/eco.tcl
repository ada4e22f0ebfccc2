source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/route.tcl
source $root/flow/settings/eco.tcl

# the reroute takes the top router's 12 threads
set_thread_count 12

# a pass reads one routed database with its extraction and writes the next: the first from the
# detailed route, a second from the first's result. cells and reports carry the pass's name
set eco_from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "5_2_route"}]
set eco_to [expr {[info exists ::env(FLOW_ECO_TO)] ? $::env(FLOW_ECO_TO) : "5_3_eco"}]
set eco_name [expr {[info exists ::env(FLOW_ECO_NAME)] ? $::env(FLOW_ECO_NAME) : "eco"}]
read_db $out/$eco_from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
apply_route_adjustment $route_adjustment $signal_low $signal_high
source $root/flow/settings/rc.tcl

# the extraction of the routed database, written by a session of its own, read for each corner
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
set ::clock_tree_built 1
proc eco_constraints {} {
  global eco_slew_limit
  read_sdc $::env(FLOW_SDC)
  flow_constraints
  set_propagated_clock [all_clocks]
  set_max_transition $eco_slew_limit [current_design]
}
eco_constraints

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

# slack at a pin is read from the timing graph (ps), not by a path search through it. on the routed
# top of 9b66bda the setup step's second round stopped on an assertion in OpenSTA's edge table four
# times, once with the graph built afresh ahead of the round; its trials then searched the paths
# through a pin after each swap, a part of OpenSTA that no other step uses so often, and a stack
# sampled in that round stood in that search. the pin's slack is the worst of every path through
# it, and it is read ten times faster: over 755 pins of the routed slice's worst paths it gave the
# path search's setup within 0.5 ps, and hold within 10 ps either way on 28 of them, which the hold
# step's path search then judges. setup is the worst over both corners, the slow one's wherever a
# path misses
proc setup_slack {pin} {
  get_property $pin slack_max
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

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# halfway between the driver and its loads where that is clear of the blocks, else beside the loads
proc repeater_location {net driver} {
  global blocks dbu
  set count 0
  set loads_x 0.0
  set loads_y 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [pin_location $iterm] x y
      set loads_x [expr {$loads_x + $x}]
      set loads_y [expr {$loads_y + $y}]
      incr count
    }
  }
  set loads_x [expr {$loads_x / $count}]
  set loads_y [expr {$loads_y / $count}]
  lassign [pin_location $driver] x y
  set x [expr {($x + $loads_x) / 2}]
  set y [expr {($y + $loads_y) / 2}]
  foreach box $blocks {
    if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
      return [list $loads_x $loads_y]
    }
  }
  return [list $x $y]
}

proc hold_slack {pin} {
  get_property $pin slack_min
}

# the endpoints under eco_setup_target at SS, worst first, as pins and slacks (ps). a path search
# frees the paths of the one before, so a step that searches again while it walks these takes them
# as a list first
proc setup_misses {} {
  global eco_setup_target
  set misses {}
  foreach path [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_setup_target] {
    lappend misses [$path pin] [expr {1e12 * [$path slack]}]
  }
  return $misses
}

# the same function in a larger size or a faster flavour with the same pins, smallest step first
proc faster_masters {master {bars ""}} {
  global eco_flavours dont_use
  if {$bars eq ""} {
    set bars $dont_use
  }
  set name [$master getName]
  if {![regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$} $name -> base size flavour]} {
    return {}
  }
  set rank [lsearch $eco_flavours $flavour]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name || ![regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$} $other_name -> other_base other_size other_flavour]} {
        continue
      }
      if {$other_base ne $base || $other_size < $size || [lsearch $eco_flavours $other_flavour] < $rank} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set barred [expr {[get_lib_cells -quiet */$other_name] eq ""}]
      foreach pattern $bars {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found [list $other_size [lsearch $eco_flavours $other_flavour] $other_name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# the worst slack of a corner (ps) by a path search. once a session has created and destroyed cells,
# OpenSTA's running worst slack can keep a value that no path has: on the routed slice, after a
# clock driver was tried at one register and taken out again, it read -264.1 ps while the worst
# path read -8.4 ps, and no pin's slack was under -100 ps
proc worst_slack {scene kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1] {
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $kind path at $scene"
  }
  return $worst
}

proc eco_summary {stage} {
  global out eco_slew_limit eco_name
  set lines [list [format "setup_wns_ss_ps %.1f" [worst_slack SS max]]]
  foreach corner {SS FF} {
    lappend lines [format "hold_wns_[string tolower $corner]_ps %.1f" [worst_slack $corner min]]
  }
  lappend lines "slew_over_${eco_slew_limit}_ss [llength [slew_pins $out/reports/${eco_name}_${stage}_slew.rpt]]"
  set handle [open $out/reports/${eco_name}_${stage}_summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts "$eco_name $stage: [join $lines {, }]"
}

eco_summary in
report_checks -scenes SS -path_delay min -group_path_count 10 -digits 1 > $out/reports/${eco_name}_in_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $out/reports/${eco_name}_in_hold_ff.rpt

source $root/flow/eco_clock.tcl
eco_summary clock

# cells of an earlier pass stay where they are
set earlier {}
foreach inst [$block getInsts] {
  if {[regexp {^eco\d*_} [$inst getName]]} {
    dict set earlier [$inst getName] 1
  }
}

# the strips between the blocks and the die edge are obstructed while the global router runs, since
# a net routed there runs on M2 alone. a region adjustment there left the routes in the strip. the
# obstructions go before the detailed route, which would otherwise rip up the untouched wires in them
set die [$block getDieArea]
set strip [expr {round($eco_edge_strip * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set obstructions {}
foreach box $blocks {
  set gaps {}
  if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] < $strip} {
    lappend gaps [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $strip}]]
  }
  if {[$die yMax] > [$box yMax] && [$die yMax] - [$box yMax] < $strip} {
    lappend gaps [list [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$die yMax]]
  }
  if {[$box xMin] > [$die xMin] && [$box xMin] - [$die xMin] < $strip} {
    lappend gaps [list [$die xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
  }
  if {[$die xMax] > [$box xMax] && [$die xMax] - [$box xMax] < $strip} {
    lappend gaps [list [expr {[$box xMax] - $strip}] [$box yMin] [$die xMax] [$box yMax]]
  }
  foreach gap $gaps {
    puts "eco: strip [lmap value $gap {expr {$value / double($dbu)}}] obstructed for the global route"
    foreach layer $eco_strip_layers {
      lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$gap]
    }
  }
}

remove_fillers
global_route -start_incremental
set resized {}
set skipped {}
set count 0

# slew: upsize weak buffers, split the long nets of strong ones by a repeater, buffer any other
# driver. a net split by a new buffer keeps no true parasitics in this session, so later rounds only
# take the upsized buffers further
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  set nets {}
  foreach name [slew_pins $out/reports/${eco_name}_slew_$round.rpt] {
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

      # a strong buffer on a long net gets a repeater
      if {$strength >= [lsearch $eco_buffer_sizes $eco_repeater_from] && [net_span $net] >= $eco_long_net} {
        set slack [setup_slack [get_pins [$driver getName]]]
        if {$slack < $eco_slew_setup_guard} {
          puts [format "eco slew: %s left, setup %.1f ps" $net_name $slack]
          lappend skipped "slew $net_name"
          continue
        }
        set location [repeater_location $net $driver]
        incr count
        incr edits
        puts [format "eco slew: repeater at %.1f %.1f on %s, %.0f um, setup %.1f ps" {*}$location $net_name \
          [net_span $net] $slack]
        insert_buffer -net [get_nets $net_name] -buffer_cell $eco_repeater_cell -location $location \
          -buffer_name ${eco_name}_repeater_$count -net_name ${eco_name}_repeater_net_$count
        continue
      }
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
      -buffer_name ${eco_name}_slew_$count -net_name ${eco_name}_slew_net_$count
  }
  if {$edits == 0} {
    break
  }
}

# setup: faster sizes or flavours on the worst path of each small miss at SS, one cell at a time.
# the registers and the clock tree stay as they are. a change must speed the endpoint, leave the
# paths through the cell's inputs no worse and keep hold in margin at both corners
set faster {}
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
  set ends {}
  foreach {end_pin slack} [setup_misses] {
    dict set ends [get_full_name $end_pin] [list $end_pin $slack]
  }
  puts "eco setup round $round: [dict size $ends] endpoints under $eco_setup_target ps"
  set edits 0
  dict for {end_name entry} $ends {
    lassign $entry end_pin slack
    if {$slack < -$eco_setup_reach} {
      puts [format "eco setup: %s left at %.1f ps" $end_name $slack]
      lappend skipped "setup $end_name"
      continue
    }
    set path [[lindex [find_timing_paths -to $end_pin -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0] path]
    set start [[$path start_path] pin]
    set stages {}
    foreach pin [$path pins] {
      if {$pin eq $start} {
        break
      }
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        lappend stages $pin
      }
    }
    foreach output_pin $stages {
      set now [setup_slack $end_pin]
      if {$now >= $eco_setup_target} {
        break
      }
      set inst [sta::sta_to_db_inst [$output_pin instance]]
      set inst_name [$inst getName]
      set clocked 0
      set outputs 0
      set feeders {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
        if {[$iterm isOutputSignal]} {
          incr outputs
        } elseif {[$iterm isInputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend feeders [get_pins [$other getName]]
            }
          }
        }
      }
      if {$clocked || $outputs != 1 || [[$inst getMaster] isBlock] || [hold_slack $output_pin] < $eco_hold_margin} {
        continue
      }
      set floors {}
      foreach feeder $feeders {
        lappend floors [expr {min([setup_slack $feeder], $eco_setup_target)}]
      }
      set original [[$inst getMaster] getName]
      if {![dict exists $faster $original]} {
        dict set faster $original [faster_masters [$inst getMaster]]
      }
      set best ""
      set best_slack $now
      foreach candidate [dict get $faster $original] {
        replace_cell [$output_pin instance] $candidate
        set trial [setup_slack $end_pin]
        if {$trial < $best_slack + 0.5 || [hold_slack $output_pin] < $eco_hold_margin} {
          continue
        }
        set kept 1
        foreach feeder $feeders floor $floors {
          if {[setup_slack $feeder] < $floor - 0.1} {
            set kept 0
          }
        }
        if {$kept} {
          set best $candidate
          set best_slack $trial
        }
      }
      replace_cell [$output_pin instance] [expr {$best eq "" ? $original : $best}]
      if {$best ne ""} {
        puts [format "eco setup: %s %s to %s, %s %.1f to %.1f ps" $inst_name $original $best $end_name $now $best_slack]
        dict set resized $inst_name 1
        incr edits
      }
    }
  }
  if {$edits == 0} {
    break
  }
}

# setup by repeater: where an endpoint still misses eco_setup_target after the sizing, by at most
# eco_setup_reach, the first stage from the endpoint back along its worst path whose output edge is
# slower than eco_split_slew on a net of one load longer than eco_split_span gets a repeater halfway
# along that net. such a stage's delay comes from the wire, which no size of the cell takes away: on
# the routed top of 3635503 (rampion_z) a regional gate's enable register at the root missed setup
# by 0.5 ps behind an AO21x2 in SLVT at 67 um from it, with a 130 ps edge at its output and 158 ps at
# the register. the two nets that the repeater leaves have no extraction in this session, so the
# step measures nothing here; the extraction after the route does. hold at the stage's output keeps
# eco_split_hold_floor at both corners, since the repeater delays the short paths through it too
set splits 0
foreach {end_pin slack} [setup_misses] {
  set end_name [get_full_name $end_pin]
  if {$slack < -$eco_setup_reach} {
    continue
  }
  set worst [[lindex [find_timing_paths -to $end_pin -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0] path]
  set start [[$worst start_path] pin]
  foreach pin [$worst pins] {
    if {$pin eq $start} {
      break
    }
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set iterm [find_iterm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set edge [get_property $pin slew_max]
    set span [net_span $net]
    if {$edge < $eco_split_slew || $span < $eco_split_span} {
      continue
    }
    set hold [hold_slack $pin]
    if {$hold < $eco_split_hold_floor} {
      puts [format "eco setup: %s left at %.1f ps, %s (%.0f um, %.1f ps edge) has hold %.1f ps" \
        $end_name $slack [$net getName] $span $edge $hold]
      lappend skipped "split $end_name"
      break
    }
    set location [repeater_location $net $iterm]
    incr count
    incr splits
    puts [format "eco setup: repeater at %.1f %.1f on %s (%.0f um, %.1f ps edge), %s at %.1f ps, hold %.1f ps" \
      {*}$location [$net getName] $span $edge $end_name $slack $hold]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_split_cell -location $location \
      -buffer_name ${eco_name}_split_$count -net_name ${eco_name}_split_net_$count
    break
  }
}
puts "eco setup: $splits repeaters on wire-bound stages"

# the worst setup and hold over a set of pins (ps)
proc min_setup {pins} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [setup_slack $pin])}]
  }
  return $slack
}
proc min_hold {pins} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [hold_slack $pin])}]
  }
  return $slack
}

# setup at the launch: where the worst path of a miss still under eco_setup_target, by at most
# eco_setup_reach, starts at a register, that register takes a faster size or flavour of its own scan
# flop, and where the miss remains, a clock driver of its own (eco_launch_cell) beside it, fed from
# the input net of its leaf driver, so that it launches up to a leaf stage earlier. this serves a
# register whose own inputs have setup to spare and whose paths have hold to spare, where the capture
# side cannot be moved without costing other paths. a change stays only where the endpoint gains,
# setup at the register's inputs keeps min(eco_setup_target, its value before), hold on its outputs
# keeps the margin at both corners, and, for the driver, the register's early arrival stays no
# earlier than the earliest of its clock before the step, so that neither the window nor the skew
# grows. the driver's two nets have no extraction in this session (the feed net's new branch counts
# as no wire), so the extraction after the route measures it, and the next pass can take it out
set clock_earliest {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $clock_earliest $clock_name] || $arrival < [dict get $clock_earliest $clock_name]} {
      dict set clock_earliest $clock_name $arrival
    }
  }
}
# a register's clock pin, and its outputs and other inputs as timing pins
proc register_pins {inst} {
  set clock_iterm NULL
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {[$net getSigType] eq "CLOCK" && $direction eq "INPUT"} {
      set clock_iterm $iterm
    } elseif {$direction eq "OUTPUT"} {
      lappend outputs [get_pins [$iterm getName]]
    } elseif {$direction eq "INPUT"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  return [list $clock_iterm $outputs $inputs]
}
set register_bars [lsearch -all -inline -not -exact $dont_use SDF*]
set launch_master [[ord::get_db] findMaster $eco_launch_cell]
if {$launch_master eq "NULL"} {
  error "eco launch: no master $eco_launch_cell"
}
set launches 0
set launch_seen {}
foreach {end_pin slack} [setup_misses] {
  set end_name [get_full_name $end_pin]
  if {$slack < -$eco_setup_reach} {
    continue
  }
  set worst [[lindex [find_timing_paths -to $end_pin -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0] path]
  set start [[$worst start_path] pin]
  if {[$start is_top_level_port]} {
    continue
  }
  set iterm [find_iterm [get_full_name $start]]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $launch_seen $inst_name]} {
    continue
  }
  dict set launch_seen $inst_name 1
  lassign [register_pins $inst] clock_iterm outputs inputs
  if {$clock_iterm eq "NULL" || [llength $outputs] == 0} {
    continue
  }
  set input_floor [expr {min([min_setup $inputs], $eco_setup_target)}]
  set now [setup_slack $end_pin]

  # a faster size or flavour of the register itself
  set original [[$inst getMaster] getName]
  set best ""
  set best_slack $now
  foreach candidate [faster_masters [$inst getMaster] $register_bars] {
    replace_cell [get_cells $inst_name] $candidate
    set trial [setup_slack $end_pin]
    if {$trial >= $best_slack + 0.5 && [min_hold $outputs] >= $eco_hold_margin && [min_setup $inputs] >= $input_floor - 0.1} {
      set best $candidate
      set best_slack $trial
    }
  }
  replace_cell [get_cells $inst_name] [expr {$best eq "" ? $original : $best}]
  if {$best ne ""} {
    puts [format "eco launch: %s %s to %s, %s %.1f to %.1f ps" $inst_name $original $best $end_name $now $best_slack]
    dict set resized $inst_name 1
    set now $best_slack
  }
  if {$now >= $eco_setup_target} {
    continue
  }

  # a clock driver of its own from the leaf driver's input net; the pins are taken again, since the
  # size may have changed
  set inst [$block findInst $inst_name]
  lassign [register_pins $inst] clock_iterm outputs inputs
  set leaf [$clock_iterm getNet]
  set leaf_driver NULL
  foreach other [$leaf getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set leaf_driver [$other getInst]
    }
  }
  if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    puts [format "eco launch: %s left at %.1f ps, the clock of %s has no leaf buffer" $end_name $now $inst_name]
    lappend skipped "launch $end_name"
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]
  if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
    puts [format "eco launch: %s left at %.1f ps, the leaf buffer of %s has no clock feed" $end_name $now $inst_name]
    lappend skipped "launch $end_name"
    continue
  }
  set clock_pin [get_pins [$clock_iterm getName]]
  set earliest 1e30
  foreach clock [get_property $clock_pin clocks] {
    set earliest [expr {min($earliest, [dict get $clock_earliest [get_name $clock]])}]
  }
  set arrival_before [get_property $clock_pin arrival_min_rise]
  incr count
  set cell_name ${eco_name}_launch_$count
  set driver [odb::dbInst_create $block $launch_master $cell_name]
  lassign [pin_location $clock_iterm] x y
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${eco_name}_launch_net_$count]
  $driven setSigType CLOCK
  $clock_iterm disconnect
  $clock_iterm connect $driven
  foreach mterm [$launch_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$driver findITerm [$mterm getName]] connect $feed
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$driver findITerm [$mterm getName]] connect $driven
    }
  }
  set after [setup_slack $end_pin]
  set hold [min_hold $outputs]
  set input_setup [min_setup $inputs]
  set arrival [get_property $clock_pin arrival_min_rise]
  if {$after < $now + 1 || $hold < $eco_hold_margin || $input_setup < $input_floor - 0.1 || $arrival < $earliest} {
    $clock_iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driven
    $clock_iterm connect $leaf
    puts [format "eco launch: %s left at %.1f ps, with a driver of its own %.1f ps, hold %.1f ps, input setup %.1f ps, clock %.1f ps (earliest %.1f)" \
      $end_name $now $after $hold $input_setup $arrival $earliest]
    lappend skipped "launch $end_name"
    continue
  }
  incr launches
  puts [format "eco launch: %s drives %s from %s, %s %.1f to %.1f ps, hold %.1f ps, input setup %.1f ps, clock %.1f to %.1f ps" \
    $eco_launch_cell [$clock_iterm getName] [$feed getName] $end_name $now $after $hold $input_setup \
    $arrival_before $arrival]
}
puts "eco launch: $launches registers with a clock driver of their own"

# setup by skew: a register whose input still misses after the sizing, by at most eco_setup_reach,
# gets a delay cell ahead of its clock pin. the cell stays only where the endpoint gains, every path
# that the register launches keeps eco_setup_target and hold at its inputs keeps the margin. on the
# routed top a register at the die edge captured 122 ps earlier than the memory that fed it, behind
# gates that were already of the fastest flavour. the trunk and the slices' pins stay as they are
# the latest late arrival at a register clock pin of each clock before the step. a delay cell must
# not take its register past it, so that neither a clock's window nor its derated skew grows. the
# hub's sinks spread over 21.3 ps at SS without derate on rampion_z, and the delay cell adds about
# 24 ps there, so it can take a hub register past every other core_clk sink
set clock_latest {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $clock_latest $clock_name] || $arrival > [dict get $clock_latest $clock_name]} {
      dict set clock_latest $clock_name $arrival
    }
  }
}
set skews {}
foreach {end_pin slack} [setup_misses] {
  set end_name [get_full_name $end_pin]
  set iterm [find_iterm $end_name]
  if {$slack < -$eco_setup_reach || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set inst [$iterm getInst]
  set clock_iterm NULL
  set launches {}
  set inputs {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set direction [[$other getMTerm] getIoType]
    if {[$net getSigType] eq "CLOCK" && $direction eq "INPUT"} {
      set clock_iterm $other
    } elseif {$direction eq "OUTPUT"} {
      lappend launches [get_pins [$other getName]]
    } elseif {$direction eq "INPUT"} {
      lappend inputs [get_pins [$other getName]]
    }
  }
  if {$clock_iterm eq "NULL" || [dict exists $skews [$inst getName]]} {
    continue
  }
  incr count
  set cell_name ${eco_name}_skew_$count
  insert_buffer -load_pins [get_pins [$clock_iterm getName]] -buffer_cell $eco_skew_cell \
    -location [pin_location $clock_iterm] -buffer_name $cell_name -net_name ${eco_name}_skew_net_$count
  # the buffer's name as the resizer gave it, from the clock pin's new driver
  set clock_net [$clock_iterm getNet]
  set buffer NULL
  foreach other [$clock_net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $eco_skew_cell} {
    error "eco skew: no $eco_skew_cell drives [$clock_iterm getName] after the insertion"
  }
  set cell_name [$buffer getName]
  $clock_net setSigType CLOCK
  set after [setup_slack [get_pins $end_name]]
  set launched [min_setup $launches]
  set hold [min_hold $inputs]
  set clock_pin [get_pins [$clock_iterm getName]]
  set arrival [get_property $clock_pin arrival_max_rise]
  set late 0
  foreach clock [get_property $clock_pin clocks] {
    if {![dict exists $clock_latest [get_name $clock]] || $arrival > [dict get $clock_latest [get_name $clock]]} {
      set late 1
    }
  }
  if {$after < $slack + 1 || $launched < $eco_setup_target || $hold < $eco_hold_margin || $late} {
    remove_buffers [get_cells $cell_name]
    puts [format "eco skew: %s left at %.1f ps, with the cell %.1f ps, launched paths %.1f ps, hold %.1f ps, clock %.1f ps" \
      $end_name $slack $after $launched $hold $arrival]
    lappend skipped "skew $end_name"
    continue
  }
  dict set skews [$inst getName] 1
  puts [format "eco skew: %s ahead of %s, %s %.1f to %.1f ps, launched paths %.1f ps, hold %.1f ps" \
    $eco_skew_cell [$clock_iterm getName] $end_name $slack $after $launched $hold]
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
  set handle [open $out/reports/${eco_name}_hold_$round.txt w]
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
      -buffer_name ${eco_name}_hold_$count -net_name ${eco_name}_hold_net_$count
  }
  close $handle
  if {$inserted == 0} {
    break
  }
}

# legalise the new and resized cells alone, every other cell held where it stands
set changed $resized
foreach inst [$block getInsts] {
  if {[regexp {^eco\d*_} [$inst getName]] && ![dict exists $earlier [$inst getName]]} {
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
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/${eco_name}_congestion.rpt
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $out/${eco_to}_grt.odb

# an ECO route can stop on a pin without access (DRT-1231) on nets it did not touch; their wires go
# too and the route runs once more
source $root/flow/notch_tracks.tcl
set notch_shapes [notch_track_obstructions]
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out/reports/${eco_name}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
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
    notch_track_obstructions_remove $notch_shapes
    write_db $out/${eco_to}_failed.odb
    error "eco route: $message"
  }
  puts "eco route: DRT-1231, [dict size $nets] more nets routed afresh: [dict keys $nets]"
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
}
notch_track_obstructions_remove $notch_shapes

set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "eco route: no violation count in its log"
}
set violations [lindex $counts end]
set handle [open $out/reports/${eco_name}_route_summary.txt w]
puts $handle "cells_changed [dict size $changed]\ncells_resized [dict size $resized]\nnets_rerouted [dict size $rerouted]"
puts $handle "route_violations $violations\nroute_complete [design_is_routed]\nroute_attempts $attempts"
foreach entry $skipped {
  puts $handle "left $entry"
}
close $handle
if {$violations > 0 || ![design_is_routed]} {
  write_db $out/${eco_to}_failed.odb
  error "eco route: $violations violations, complete [design_is_routed]"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/$eco_to.odb

# the result extracted again, after the write since extraction drops the router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$eco_to.spef
foreach corner $corners {
  read_spef -corner $corner $out/$eco_to.spef
}
eco_summary out
report_checks -scenes SS -path_delay min -group_path_count 10 -digits 1 > $out/reports/${eco_name}_out_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $out/reports/${eco_name}_out_hold_ff.rpt
report_checks -scenes SS -path_delay max -group_path_count 10 -digits 1 > $out/reports/${eco_name}_out_setup_ss.rpt
