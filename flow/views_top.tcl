source $::env(FLOW_ROOT)/flow/load.tcl
read_db $out/final.odb

# the abstract is written once, from the slow corner's session
# its obstructions cover the outline's bounding box, the notch too, where the chip places the host
# link controller, so each is drawn again as the L
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rampion.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size] - 1} {incr index} {
    set point [$points get $index]
    lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
  }
  set box [$block getDieArea]
  set width [expr {[$box dx] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]

  set handle [open $out/rampion.lef]
  set lines [split [read $handle] \n]
  close $handle
  set obstruction 0
  set redrawn 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x y]} {
      if {abs($x - $width) > 0.001 || abs($y - $height) > 0.001} {
        error "views: obstruction $x x $y is not the outline's box"
      }
      set line "${indent}POLYGON [join [lmap value $outline {format %.3f $value}]] ;"
      incr redrawn
    }
    lappend written $line
  }
  if {$redrawn == 0} {
    error "views: no obstruction of the outline's box in the abstract"
  }
  set handle [open $out/rampion.lef w]
  puts -nonewline $handle [join $written \n]
  close $handle
  puts "views: $redrawn obstructions drawn as the outline"
}

# timing of the routed top at one corner
source $root/flow/settings/rc.tcl
read_spef $out/final.spef
set ::clock_tree_built 1

# write_timing_model would count the input driver of the func SDC into every arc, the clock port's
# too, so the SDC is read with set_driving_cell ignored and the chip's own drivers stay out of the model
rename set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -scene $corners -library_name rampion_$corners -cell_name rampion $out/rampion_$corners.lib
