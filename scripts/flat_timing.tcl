set root $::env(FLOW_ROOT)
source $root/flow/settings/kit.tcl
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set out $::env(CHECKS_OUT)
file mkdir $out
set start [clock seconds]

# inputs
set inputs [dict create \
  top_netlist $::env(CHECKS_TOP_NETLIST) slice_netlist $::env(CHECKS_SLICE_NETLIST) \
  top_spef $::env(CHECKS_TOP_SPEF) slice_spef $::env(CHECKS_SLICE_SPEF) \
  sdc $root/constraints/rampion_$mode.sdc]
dict for {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: cannot read $path"
  }
  puts "input $name: $path"
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

# the kit's output-pin arcs, flavours whose corners differ in arcs, and one macro view at every corner
suppress_msg 1212 1111 1140

foreach lib [concat [kit_cell_libs $corner] $macro_libs] {
  read_liberty $lib
}

# the top instantiates the slice eight times, so both netlists together link flat
sta::redirect_string_begin
read_verilog [dict get $inputs slice_netlist]
read_verilog [dict get $inputs top_netlist]
link_design rampion
set messages [sta::redirect_string_end]
puts -nonewline $messages

# taps, fill and decaps have no Liberty view and carry no timing, but any other black box would hide paths
set black_boxes {}
foreach line [split $messages \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend black_boxes $module
  }
}
if {[llength $black_boxes] > 0} {
  error "link: no netlist for [lsort -unique $black_boxes]"
}
set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 8} {
  error "link: [llength $slices] slice instances, expected u_slice0 to u_slice7"
}
for {set index 0} {$index < 8} {incr index} {
  if {[llength [get_cells -quiet u_slice$index/*]] == 0} {
    error "link: u_slice$index holds no cells"
  }
}

# parasitics, the top's own and one copy for each slice
sta::redirect_string_begin
read_spef [dict get $inputs top_spef]
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice$index [dict get $inputs slice_spef]
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning[^\n]*} $messages warning]} {
  error "parasitics: $warning"
}

# a driver without loads needs no parasitics; any other gap is a failure, reported after the figures
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "parasitics: no pin $name"
  }
  set loads 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $others finish
  return $loads
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $messages \
    -> unannotated_count unannotated partial_count partial]} {
  error "parasitics: no annotation summary"
}
set load_failures {}
set unloaded 0
set unannotated_loaded {}
foreach name [split [string trim $unannotated] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[load_count $name] == 0} {
    incr unloaded
  } else {
    lappend unannotated_loaded $name
  }
}
set partial_drivers [lmap line [split $partial \n] {
  expr {[regexp {^ (\S+)$} $line -> name] ? $name : [continue]}
}]
if {[llength $unannotated_loaded] != $unannotated_count - $unloaded || [llength $partial_drivers] != $partial_count} {
  error "parasitics: annotation report not understood"
}
puts "parasitics: $unloaded unannotated drivers without loads"
if {[llength $unannotated_loaded] > 0} {
  lappend load_failures "[llength $unannotated_loaded] drivers without parasitics, first [lrange $unannotated_loaded 0 4]"
}
if {[llength $partial_drivers] > 0} {
  lappend load_failures "[llength $partial_drivers] drivers partly without parasitics, first [lrange $partial_drivers 0 4]"
}

# constraints as the levels read them after the tree, with port budgets from the mean arrival
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc [dict get $inputs sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {(Warning|Error)[^\n]*} $messages warning]} {
  error "constraints: $warning"
}
set_propagated_clock [all_clocks]

# shift mode holds the clock gates open through their SE pins. the kit's gate model gives its clock
# arc under a known SE for the falling edge alone, and the timer, with SE known, drops the arc without
# a condition that carries both edges: every register behind a gate, the eight slices' among them,
# then sees no rising clock, and no path into or out of a slice is timed. SE is left undecided on the
# gates, which keeps that arc; an open gate passes the clock either way
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates] == 0} {
    error "shift: no clock gate found"
  }
  # the timer notes for each gate (Warning 1521) that SE now differs from the value scan_en gives it.
  # should the arc stay dropped, the crossings below find no path and the check fails
  foreach gate $gates {
    set_logic_dc [get_pins [get_full_name $gate]/SE]
  }
  puts "shift: SE left undecided on [llength $gates] clock gates"
}
puts "loaded after [expr {[clock seconds] - $start}] s"

if {[info exists checks_load_only]} {
  return
}

# slack of every check, and of the paths that enter or leave a slice
set tag ${mode}_$corner
set report $out/flat_$tag.rpt
set table $out/flat_$tag.csv
set paths $out/flat_$tag.paths
close [open $paths w]
sta::set_report_path_format full_clock_expanded
set crossings [dict create \
  to_slice [get_pins -filter "direction == input" u_slice*/*] \
  from_slice [get_pins -filter "direction == output" u_slice*/*]]
# crossings are listed and counted up to this many endpoints in each path group
set list_length 20
set failures $load_failures
set rows {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set violating [sta::endpoint_violation_count $delay]
  if {abs($worst) > 1e20} {
    lappend failures "$check: no timed path"
  } elseif {$worst < 0} {
    lappend failures "$check: worst slack [format %.1f $worst] ps"
  }
  lappend rows [list $check all $worst $total $violating]
  puts "$check done after [expr {[clock seconds] - $start}] s"

  # a search through pins is a full search of its own, so one is run for each check and direction.
  # the next search frees its path ends, so each list is written out before it
  dict for {direction pins} $crossings {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $list_length \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend failures "$check: no path $direction"
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set violating 0
    set handle [open $paths a]
    puts $handle "\n$check $direction, worst endpoints\n"
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        incr violating
      }
      puts $handle [format "%10.1f  %s  from  %s" $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
    }
    close $handle
    sta::redirect_file_append_begin $paths
    sta::report_line "\n$check $direction, worst path\n"
    sta::report_path_end [lindex $ends 0]
    sta::redirect_file_end
    lappend rows [list $check $direction $worst "" $violating]
  }
  puts "$check crossings done after [expr {[clock seconds] - $start}] s"
}

# table
set handle [open $table w]
puts $handle "mode,corner,check,paths,worst_slack_ps,tns_ps,violating_endpoints"
foreach row $rows {
  lassign $row check scope worst total violating
  if {$total ne ""} {
    set total [format %.1f $total]
  }
  puts $handle [format "%s,%s,%s,%s,%.1f,%s,%d" $mode $corner $check $scope $worst $total $violating]
}
close $handle

# report: the table, then the ten worst endpoints of each check
set handle [open $report w]
puts $handle "flat timing, mode $mode, corner $corner"
dict for {name path} $inputs {
  puts $handle "  $name $path"
}
puts $handle ""
set heading [format "%-6s %-11s %12s %14s %10s" check paths "worst (ps)" "tns (ps)" violating]
puts $handle $heading
set lines {}
foreach row $rows {
  lassign $row check scope worst total violating
  set total [expr {$total eq "" ? "" : [format %.1f $total]}]
  lappend lines [format "%-6s %-11s %12.1f %14s %10d" $check $scope $worst $total $violating]
}
puts $handle [join $lines \n]
puts $handle "violating crossing endpoints are counted among the $list_length worst in each path group"
puts $handle ""
puts $handle [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
close $handle
sta::set_report_path_format full
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report

puts $heading
puts [join $lines \n]
if {[llength $failures] > 0} {
  puts "FAIL flat timing $tag: [join $failures {; }]"
  exit 1
}
puts "PASS flat timing $tag"
