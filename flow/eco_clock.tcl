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
set handle [open $out/reports/${eco_name}_clock.txt w]
puts $handle "chain means at SS without derate (a slice's at its clock pin), tolerance $eco_clock_tolerance ps"
puts $handle [join $clock_report \n]
close $handle
puts "eco clock: $swaps flavour swaps on the chains"
foreach line $clock_report {
  puts "eco clock:   $line"
}
