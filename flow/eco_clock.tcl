# clock trim on the routed database, sourced by the ECO stage after the routed extraction is read
# the tree stage trims every delay chain with wire estimated from placement. routed, the hub's taps
# moved apart: their sinks' means at SS without derate read 507 to 567 ps on the routed top of
# 2dc9983, where the tree stage had trimmed them to 531 to 547 ps, and the slices' sinks' means to
# 519 to 550 ps (runs/top-closure). here the cells of each hub and memory chain, and of each slice's
# trim and branch, take a slower or faster flavour of the same footprint and pins, so that no wire
# moves, until the mean of its sinks is within eco_clock_tolerance of its goal (below). a
# swap stays only where it brings the mean nearer, setup at SS keeps min(eco_clock_setup_floor, its
# worst before the trim) and hold at both corners keeps min(0, its worst before); the hold step that
# follows mends what a swap leaves short of its margin
source $root/flow/settings/clock_top.tcl
lassign $clock_sink_window window_low window_high
set clock_goal [expr {($window_low + $window_high) / 2.0}]

# the latest rising arrival at one clock pin, in ps
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slacks {} {
  list [worst_slack SS max] [expr {min([worst_slack SS min], [worst_slack FF min])}]
}

# the same cell one flavour slower (-1) or faster (+1), or nothing
proc flavour_step {master direction} {
  global eco_flavours dont_use
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    return ""
  }
  set rank [expr {[lsearch $eco_flavours $flavour] + $direction}]
  if {$rank < 0 || $rank >= [llength $eco_flavours]} {
    return ""
  }
  set other ${base}_ASAP7_75t_[lindex $eco_flavours $rank]
  if {[get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  foreach pattern $dont_use {
    if {[string match $pattern $other]} {
      return ""
    }
  }
  return $other
}

proc max_load_slew {inst_name} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/Y]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# chains by name, their cells in order from the root; a slice's chain is its trim and its branch
set clock_chains {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(hub|memory|early)_delay_(\d+)_(\d+)$} [$inst getName] -> kind number index]} {
    dict lappend clock_chains ${kind}_$number [list $index [$inst getName]]
  } elseif {[regexp {^clock_(trim|branch)_u_slice(\d+)_(\d+)$} [$inst getName] -> kind number index]} {
    dict lappend clock_chains slice_$number [list [expr {($kind eq "branch") * 100 + $index}] [$inst getName]]
  }
}
if {[dict size $clock_chains] == 0} {
  error "eco clock: no delay chain found"
}
dict for {key cells} $clock_chains {
  dict set clock_chains $key [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
}

# each hub register and memory clock pin by the chain on its clock path; the paths are searched first
set clock_sinks {}
set unplaced 0
worst_slacks
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name] || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "eco clock: $name has no clock arrival"
  }
  set keys {}
  foreach step [$path pins] {
    set instance [$step instance]
    if {$instance ne "NULL" && [regexp {^clock_(hub|memory|early)_delay_(\d+)_\d+$} [get_full_name $instance] -> kind number]} {
      lappend keys ${kind}_$number
    }
  }
  set keys [lsort -unique $keys]
  if {[llength $keys] != 1} {
    incr unplaced
    continue
  }
  dict lappend clock_sinks [lindex $keys 0] $pin
}
foreach key [dict keys $clock_chains slice_*] {
  set pin [get_pins -quiet u_[string map {_ {}} $key]/clk]
  if {$pin eq ""} {
    error "eco clock: no clock pin for $key"
  }
  dict set clock_sinks $key $pin
}
puts "eco clock: [dict size $clock_sinks] chains with sinks, $unplaced core_clk sinks on no single chain"

# late arrivals carry the late derate; its share on each chain is read once without derate
set late_means {}
dict for {key pins} $clock_sinks {
  dict set late_means $key [clock_mean $pins]
}
foreach kind {-early -late} {
  foreach what {-cell_delay -net_delay} {
    set_timing_derate $kind $what 1.0
  }
}
set clock_factor {}
dict for {key pins} $clock_sinks {
  dict set clock_factor $key [expr {[dict get $late_means $key] / [clock_mean $pins]}]
}
eco_constraints
proc nominal_mean {key} {
  global clock_sinks clock_factor
  expr {[clock_mean [dict get $clock_sinks $key]] / [dict get $clock_factor $key]}
}

# the hub and the memories aim at the window's middle and the early registers at their own goal (the
# tree stage's settings). the slices' own trees are not the top's to
# trim, so their clock pins aim at their common mean, which leaves the slices' arrivals where the
# tree stage put them on the whole and takes out the spread between them
set slice_pins [dict keys $clock_sinks slice_*]
set clock_goals {}
set slice_sum 0.0
foreach key $slice_pins {
  set slice_sum [expr {$slice_sum + [nominal_mean $key]}]
}
dict for {key pins} $clock_sinks {
  if {[string match slice_* $key]} {
    dict set clock_goals $key [expr {$slice_sum / [llength $slice_pins]}]
  } elseif {[string match early_* $key]} {
    dict set clock_goals $key $clock_early_goal
  } else {
    dict set clock_goals $key $clock_goal
  }
}

lassign [worst_slacks] setup_start hold_start
set setup_floor [expr {min($eco_clock_setup_floor, $setup_start)}]
set hold_floor [expr {min(0.0, $hold_start)}]
set clock_report {}
set swaps 0
dict for {key pins} $clock_sinks {
  set goal [dict get $clock_goals $key]
  set before [nominal_mean $key]
  set mean $before
  foreach pass {1 2} {
    foreach inst_name [dict get $clock_chains $key] {
      if {abs($mean - $goal) <= $eco_clock_tolerance} {
        break
      }
      set direction [expr {$mean > $goal ? 1 : -1}]
      set master [get_property [get_cells $inst_name] ref_name]
      set other [flavour_step $master $direction]
      if {$other eq ""} {
        continue
      }
      set slew_limit [expr {max($clock_fine_slew, [max_load_slew $inst_name])}]
      replace_cell [get_cells $inst_name] $other
      set value [nominal_mean $key]
      lassign [worst_slacks] setup hold
      if {abs($value - $goal) < abs($mean - $goal) && $setup >= $setup_floor && $hold >= $hold_floor &&
          [max_load_slew $inst_name] <= $slew_limit} {
        set mean $value
        incr swaps
      } else {
        replace_cell [get_cells $inst_name] $master
      }
    }
  }
  lappend clock_report [format "%-10s %5d sinks  %6.1f -> %6.1f ps, goal %.1f" $key [llength $pins] $before $mean $goal]
}
# corner balance: the trim above sets each chain's mean at SS alone, and a flavour moves a chain about
# twice as far at SS as at FF, so a chain that routing left far from its goal and the trim brought
# back by several flavours stands off at FF: a slice branch made faster arrives late at FF, a memory
# chain made slower early. the derated skew over all core_clk sinks is judged at both corners, the
# latest late arrival less the earliest early one less the late less early arrival at the root stage
# that every sink shares. here the chains that hold those extremes take a flavour at a time, the
# latest faster and the earliest slower, where that lowers the larger of the two corners' skews (or
# their sum with the larger unchanged), every sink's late arrival at SS without derate stays in the
# window, and setup and hold keep the floors of the trim. each chain is represented by its sinks
# that are latest and earliest at either corner before the step; a slice by its clock pin and the
# slice's own insertion from it (eco_slice_insertion)

# early and late rising arrival of core_clk at a pin in one scene, with the constraints' derates
proc scene_arrivals {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco clock: no rising core_clk arrival at [get_full_name $pin] in $scene: $text"
  }
  list $early $late
}

set balance_pins {}
dict for {key pins} $clock_sinks {
  if {[string match slice_* $key]} {
    dict set balance_pins $key $pins
    continue
  }
  set picks {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set ranked [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin $property]}]]
    lappend picks [lindex $ranked 0 0] [lindex $ranked end 0]
  }
  dict set balance_pins $key [lsort -unique $picks]
}
set balance_root [get_pins clock_root_delay_1/Y]
set balance_credit {}
foreach scene {SS FF} {
  lassign [scene_arrivals $balance_root $scene] early late
  dict set balance_credit $scene [expr {$late - $early}]
}
lassign $clock_slice_insertion slice_shortest slice_longest

# the skews at both corners, the chains that hold their extremes, and whether the window holds
proc balance_state {} {
  global balance_pins balance_credit eco_slice_insertion clock_factor window_low window_high \
    slice_shortest slice_longest
  set state {window 1}
  foreach scene {SS FF} {
    set high ""
    set low ""
    dict for {key pins} $balance_pins {
      set slice [string match slice_* $key]
      if {$slice} {
        lassign [dict get $eco_slice_insertion $scene] early_offset late_offset
      } else {
        lassign {0.0 0.0} early_offset late_offset
      }
      foreach pin $pins {
        lassign [scene_arrivals $pin $scene] early late
        set early [expr {$early + $early_offset}]
        set late [expr {$late + $late_offset}]
        if {![dict exists $state keys $key ${scene}_late] || $late > [dict get $state keys $key ${scene}_late]} {
          dict set state keys $key ${scene}_late $late
        }
        if {![dict exists $state keys $key ${scene}_early] || $early < [dict get $state keys $key ${scene}_early]} {
          dict set state keys $key ${scene}_early $early
        }
        if {$high eq "" || $late > $high} {
          lassign [list $late $key] high high_key
        }
        if {$low eq "" || $early < $low} {
          lassign [list $early $key] low low_key
        }
        if {$scene eq "SS"} {
          set nominal [expr {($late - $late_offset) / [dict get $clock_factor $key]}]
          set nominal_low [expr {$nominal + ($slice ? $slice_shortest : 0.0)}]
          set nominal_high [expr {$nominal + ($slice ? $slice_longest : 0.0)}]
          if {$nominal_low < $window_low || $nominal_high > $window_high} {
            dict set state window 0
          }
        }
      }
    }
    dict set state $scene [expr {$high - $low - [dict get $balance_credit $scene]}]
    dict set state ${scene}_late $high_key
    dict set state ${scene}_early $low_key
  }
  return $state
}

# a trial is taken where it lowers the larger skew, or the sum with the larger unchanged, or, where
# several chains share an extreme, where it changes neither and moves the chain it swapped on away
# from that extreme
proc balance_better {new old key side} {
  set new_max [expr {max([dict get $new SS], [dict get $new FF])}]
  set old_max [expr {max([dict get $old SS], [dict get $old FF])}]
  set new_sum [expr {[dict get $new SS] + [dict get $new FF]}]
  set old_sum [expr {[dict get $old SS] + [dict get $old FF]}]
  if {$new_max < $old_max - 0.05} {
    return 1
  }
  if {$new_max > $old_max + 0.05} {
    return 0
  }
  if {$new_sum < $old_sum - 0.05} {
    return 1
  }
  if {$new_sum > $old_sum + 0.05} {
    return 0
  }
  set change [expr {[dict get $new keys $key $side] - [dict get $old keys $key $side]}]
  expr {[string match *_late $side] ? $change < -0.3 : $change > 0.3}
}

set balance [balance_state]
set balance_report [list [format "before: derated skew %.1f ps at SS (%s late, %s early), %.1f ps at FF (%s late, %s early)" \
  [dict get $balance SS] [dict get $balance SS_late] [dict get $balance SS_early] \
  [dict get $balance FF] [dict get $balance FF_late] [dict get $balance FF_early]]]
set balance_swaps 0
set balance_direction {}
while {$balance_swaps < $eco_balance_swaps} {
  set moves {}
  foreach scene [expr {[dict get $balance SS] >= [dict get $balance FF] ? {SS FF} : {FF SS}}] {
    lappend moves [list [dict get $balance ${scene}_late] ${scene}_late 1] \
      [list [dict get $balance ${scene}_early] ${scene}_early -1]
  }
  set taken 0
  set stops {}
  foreach move $moves {
    lassign $move key side direction
    # a chain moves one way only, so that two extremes cannot pass it back and forth
    if {[dict exists $balance_direction $key] && [dict get $balance_direction $key] != $direction} {
      dict set stops "$key $side" "moved the other way before"
      continue
    }
    set reasons {}
    foreach inst_name [dict get $clock_chains $key] {
      set master [get_property [get_cells $inst_name] ref_name]
      set other [flavour_step $master $direction]
      if {$other eq ""} {
        dict incr reasons "no flavour"
        continue
      }
      set slew_limit [expr {max($clock_fine_slew, [max_load_slew $inst_name])}]
      replace_cell [get_cells $inst_name] $other
      set trial [balance_state]
      if {![dict get $trial window]} {
        dict incr reasons window
      } elseif {![balance_better $trial $balance $key $side]} {
        dict incr reasons "no gain"
      } elseif {[max_load_slew $inst_name] > $slew_limit} {
        dict incr reasons slew
      } else {
        lassign [worst_slacks] setup hold
        if {$setup < $setup_floor} {
          dict incr reasons setup
        } elseif {$hold < $hold_floor} {
          dict incr reasons hold
        } else {
          lappend balance_report [format "%s %s to %s: %.1f ps at SS, %.1f ps at FF" $inst_name $master $other \
            [dict get $trial SS] [dict get $trial FF]]
          set balance $trial
          dict set balance_direction $key $direction
          incr balance_swaps
          set taken 1
          break
        }
      }
      replace_cell [get_cells $inst_name] $master
    }
    if {$taken} {
      break
    }
    dict set stops "$key $side" [join [lmap {reason count} $reasons {format "%s %d" $reason $count}] {, }]
  }
  if {!$taken} {
    dict for {move reason} $stops {
      lappend balance_report "stopped: $move ($reason)"
    }
    break
  }
}
lappend balance_report [format "after %d swaps: derated skew %.1f ps at SS (%s late, %s early), %.1f ps at FF (%s late, %s early)" \
  $balance_swaps [dict get $balance SS] [dict get $balance SS_late] [dict get $balance SS_early] \
  [dict get $balance FF] [dict get $balance FF_late] [dict get $balance FF_early]]
foreach line $balance_report {
  puts "eco clock balance: $line"
}

set handle [open $out/reports/${eco_name}_clock.txt w]
puts $handle "chain means at SS without derate (a slice's at its clock pin), tolerance $eco_clock_tolerance ps"
puts $handle [join $clock_report \n]
puts $handle "corner balance (derated skew over all core_clk sinks)"
puts $handle [join $balance_report \n]
close $handle
puts "eco clock: $swaps flavour swaps on the chains"
foreach line $clock_report {
  puts "eco clock:   $line"
}
