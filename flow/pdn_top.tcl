source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/pdn.tcl
source $root/flow/settings/floorplan.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width pitch offset} $top_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [dict get $top_strap_spacing $layer] \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $top_cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $top_cut_pitch M8]

# slices: their M5 pins meet the M6 straps that cross them
define_pdn_grid -name slices -macro -cells rampion_slice -voltage_domains CORE -orient {R0 R180}
add_pdn_connect -grid slices -layers {M5 M6}

# hub memories: M5 straps of their own over their M4 rails, since a register file is narrower than
# the core's M5 pitch and may stand between two straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -orient {R0 MY}
add_pdn_stripe -grid banks -layer M5 -width $memory_m5_width -spacing [dict get $top_strap_spacing M5] \
  -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# register files: M6 and M7 straps of their own over the M5, for their current density
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE -orient {R0 MY}
add_pdn_stripe -grid regfiles -layer M5 -width $memory_m5_width -spacing [dict get $top_strap_spacing M5] \
  -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_stripe -grid regfiles -layer M6 -width [lindex $top_straps 5] -spacing [dict get $top_strap_spacing M6] \
  -pitch $memory_m6_pitch -offset $memory_strap_offset
add_pdn_stripe -grid regfiles -layer M7 -width [lindex $top_straps 9] -spacing [dict get $top_strap_spacing M7] \
  -pitch $memory_m7_pitch -offset $memory_strap_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch [dict get $top_cut_pitch M6]
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# long strip feed
# the rows beside the slices' halos hold only short rails over the channels, which keep every strap.
# a stack is its vias and the M3 and M4 pads between them
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block notch_corner] getValue] hub_width hub_height
set strip_low 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "rampion_slice" && [$box yMax] < $hub_height * $dbu} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  }
}
set feed_low [expr {$strip_low + ($top_hub_halo + $row_height) * $dbu}]
set feed_start [expr {($hub_width + $top_gate_root_width) * $dbu}]
lassign [lrange $top_straps 0 3] layer width pitch offset
set strap_origin [expr {[[$block getCoreArea] xMin] + $offset * $dbu}]
set feed_every [expr {round($top_strip_feed_pitch / $pitch)}]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer_name [[$via getBottomLayer] getName]
      } else {
        set layer_name [[$box getTechLayer] getName]
        if {[$box getDX] > 2 * $width * $dbu || [$box getDY] > 2 * $width * $dbu} {
          continue
        }
      }
      if {[lsearch {M2 M3 M4} $layer_name] < 0 || (![$box isVia] && $layer_name eq "M2")} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $feed_start || $y < $feed_low || $y > $hub_height * $dbu} {
        continue
      }
      set strap [expr {int(floor(($x - $strap_origin + $pitch * $dbu / 4) / ($pitch * $dbu)))}]
      if {$strap % $feed_every != 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "long strip feed: nothing removed"
}
puts "long strip feed: $removed vias and pads removed beyond x [expr {$feed_start / $dbu}] um"

check_power_grid -net VDD
check_power_grid -net VSS

# supply shapes by layer
set shapes {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict incr shapes [[$wire getTechLayer] getName]
    }
  }
}
set lines [list "level $level" "grid connected VDD VSS"]
foreach layer [lsort [dict keys $shapes]] {
  lappend lines "shapes_$layer [dict get $shapes $layer]"
}
source $root/flow/summary.tcl
write_summary pdn $lines

write_db $out/3_pdn.odb
