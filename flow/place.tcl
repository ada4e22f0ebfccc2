source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/place.tcl
read_db $out/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every supply pin must be on a supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supply pins on no supply net: [llength $open], first [lrange $open 0 4]"
  }
}

proc inside_polygon {x y points} {
  set inside 0
  foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
    if {$x == $x0 && $x == $x1 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$y == $y0 && $y == $y1 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return 1
    }
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * double($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

check_supply_pins

# macros: placed and fixed, inside the core, apart, and with every signal pin on a track of its layer
set core [lmap value [[odb::dbStringProperty_find $block core_outline] getValue] {expr {round($value * $dbu)}}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set tracks {}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]]
  set outside 0
  foreach {x y} $corners {
    if {![inside_polygon $x $y $core]} {
      set outside 1
    }
  }
  foreach {x y} $core {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set outside 1
    }
  }
  if {$outside} {
    lappend illegal "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [[$other getBBox] xMin] < [$box xMax] && [$box xMin] < [[$other getBBox] xMax] &&
        [[$other getBBox] yMin] < [$box yMax] && [$box yMin] < [[$other getBBox] yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set layer_name [$layer getName]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set key $layer_name/$horizontal
      if {![dict exists $tracks $key]} {
        set grid [$block findTrackGrid $layer]
        set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        dict set tracks $key [dict create {*}[concat {*}[lmap value $coordinates {list $value 1}]]]
      }
      set pin_box [$iterm getBBox]
      set centre [expr {$horizontal ? ([$pin_box yMin] + [$pin_box yMax]) / 2 : ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {![dict exists [dict get $tracks $key] $centre]} {
        lappend illegal "$name/[$mterm getName] lies off the $layer_name tracks"
        break
      }
    }
  }
}
if {[llength $illegal] > 0} {
  error "illegal macros: [llength $illegal] faults, first [lrange $illegal 0 4]"
}
puts "macros: [llength $macros] placed legally"

# a constraint that matches nothing, or an endpoint left unconstrained, stops the flow
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_messages message]} {
  error "constraints: $message"
}
utl::teeStringBegin
check_setup -verbose
set setup_messages [string trim [utl::teeStringEnd]]

# the slices' scan inputs are reached only from the top's scan_in ports, which the functional
# constraints declare false, so the timer lists them as unconstrained; every other entry stops the flow
set remaining {}
set skipped 0
foreach line [split $setup_messages \n] {
  set line [string trim $line]
  if {[regexp {^u_slice[0-7]/scan_in\[[0-3]\]$} $line]} {
    incr skipped
  } elseif {$line ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    lappend remaining $line
  }
}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> unconstrained] && $unconstrained != $skipped} {
  lappend remaining "$unconstrained unconstrained endpoints, of which $skipped are slice scan inputs"
}
if {[llength $remaining] > 0} {
  error "check_setup: [lindex $remaining 0]"
}
flow_constraints
source $root/flow/settings/rc.tcl
set_dont_use $dont_use
lassign [dict get $route_layers $level] signal_low signal_high clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high
apply_route_adjustment $place_route_adjustment $signal_low $signal_high

# global placement, timing driven from the start
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density [dict get $place_density $level]

# chains follow the placed flops
source $root/flow/scan_stitch.tcl

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical repair, then setup
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# new buffers take the supply rules of the grid
global_connect
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring

# legalization costs a few ps on the worst paths, so repair once more on legal positions
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
global_connect
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
check_supply_pins
estimate_parasitics -placement

write_db $out/4_place.odb
write_def $out/4_place.def
source $root/flow/report.tcl
