source $::env(FLOW_ROOT)/flow/load.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/pins.tcl

read_verilog $out/1_synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc micron {value} {
  return [expr {[[ord::get_db_block] getDbUnitsPerMicron] * $value}]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round([micron $x])}] [expr {round([micron $y])}]
  $inst setPlacementStatus FIRM
}

# outline: each leg is a slice and its trunk strip, the hub is their corner square
set slice_master [$db findMaster rampion_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set hub_width [expr {$slice_width + $top_strip_short}]
set hub_height [expr {$slice_height + $top_strip_long}]
set die_width [expr {$hub_width + 4 * ($top_channel + $slice_width) + $top_margin}]
set die_height [expr {$hub_height + 4 * ($top_channel + $slice_height) + $top_margin}]
set die_width [expr {0.432 * ceil($die_width / 0.432)}]
set die_height [expr {2 * $row_height * ceil($die_height / (2 * $row_height))}]
set outline [list 0 0 $die_width 0 $die_width $hub_height $hub_width $hub_height $hub_width $die_height 0 $die_height]

# the core keeps one row inside the outline, so the outer rails and their vias stay in the die
set inset $row_height
set core [list $inset $inset [expr {$die_width - $inset}] $inset [expr {$die_width - $inset}] [expr {$hub_height - $inset}] \
  [expr {$hub_width - $inset}] [expr {$hub_height - $inset}] [expr {$hub_width - $inset}] [expr {$die_height - $inset}] \
  $inset [expr {$die_height - $inset}]]
initialize_floorplan -die_area $outline -core_area $core -site $site
set core_area [expr {($die_width - 2 * $inset) * ($hub_height - 2 * $inset) + \
  ($hub_width - 2 * $inset) * ($die_height - $hub_height)}]
odb::dbDoubleProperty_create $block core_area_um2 $core_area
odb::dbStringProperty_create $block core_outline $core
odb::dbStringProperty_create $block notch_corner [list $hub_width $hub_height]
puts [format "top outline: %.3f x %.3f um, notch corner at (%.3f, %.3f), core %.1f um2" \
  $die_width $die_height $hub_width $hub_height $core_area]

dict for {layer pitches} $track_grid {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

# slices: S0 to S3 along the long leg, S4 to S7 up the short leg, pins toward the strips
# each x is snapped so that the slice's M5 pins land on the top's tracks (R180 mirrors them by half a pitch)
# and the first two rows stay clear so that the slices lie inside the core
set slices [masters_of rampion_slice]
if {[llength $slices] != 8} {
  error "expected eight slices, found [llength $slices]"
}
set track [lindex [dict get $track_grid M5] 1]
set slice_floor [expr {2 * $row_height * ceil($inset / (2 * $row_height))}]
set slice_left [expr {$track / 2 + $track * ceil(($inset - $track / 2) / $track)}]
foreach inst [lrange $slices 0 3] index {0 1 2 3} {
  set x [expr {$hub_width + $top_channel + $index * ($slice_width + $top_channel)}]
  put_macro $inst [expr {$track * round($x / $track)}] $slice_floor R0
}
foreach inst [lrange $slices 4 7] index {0 1 2 3} {
  set y [expr {$hub_height + $top_channel + $index * ($slice_height + $top_channel)}]
  put_macro $inst $slice_left [expr {2 * $row_height * round($y / (2 * $row_height))}] R180
}

# hub memories: two rows of four buffer banks with their pins toward the corner, and the
# register files in the corner beside the link pins, three over two
# every memory stands on an M4 track so that its pins meet the tracks
set m4_pitch [lindex [dict get $track_grid M4] 3]
set banks [masters_of fakeram_256x64]
set bank_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set bank_height [expr {[[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set regfiles [masters_of fakeregfile_64x64]
set regfile_width [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set regfile_height [expr {[[$db findMaster fakeregfile_64x64] getHeight] / double($dbu)}]
if {[llength $banks] != 8 || [llength $regfiles] != 5} {
  error "expected 8 buffer banks and 5 register files, found [llength $banks] and [llength $regfiles]"
}

set regfile_pitch [expr {$regfile_width + $top_regfile_gap}]
set regfile_right [expr {$hub_width - $top_regfile_room}]
foreach inst $regfiles index {0 1 2 3 4} {
  set column [expr {$index < 3 ? 2 - $index : 4 - $index}]
  set row [expr {$index < 3 ? 0 : 1}]
  set x [expr {$regfile_right - ($column + 1) * $regfile_pitch + $top_regfile_gap}]
  set y [expr {$hub_height - $top_hub_halo - ($row + 1) * $regfile_height - $row * $top_regfile_gap}]
  put_macro $inst [expr {$site_width * round($x / $site_width)}] [expr {$m4_pitch * floor($y / $m4_pitch)}] MY
}
set regfile_left [expr {$regfile_right - 3 * $regfile_pitch}]

set bank_pitch [expr {$bank_width + $top_ram_gap}]
set bank_right [expr {$regfile_left - $top_ram_gap}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {3 - $index % $top_rams_per_row}]
  set row [expr {$index / $top_rams_per_row}]
  set x [expr {$bank_right - ($column + 1) * $bank_pitch + $top_ram_gap}]
  set y [expr {$hub_height - $top_hub_halo - ($row + 1) * $bank_height - $row * $top_ram_gap}]
  put_macro $inst [expr {$site_width * round($x / $site_width)}] [expr {$m4_pitch * floor($y / $m4_pitch)}] MY
}
if {$bank_right - 4 * $bank_pitch + $top_ram_gap < $top_hub_halo} {
  error "hub too narrow for four banks and the register files"
}

# channels between neighbouring slices hold repeaters and clock buffers only; the gaps next to
# the hub stay open to the hub's logic
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round([micron $x0])}] [expr {round([micron $y0])}] \
    [expr {round([micron $x1])}] [expr {round([micron $y1])}]]
  $blockage setSoft
}
foreach pair {{0 1} {1 2} {2 3} {4 5} {5 6} {6 7}} {
  set near [[lindex $slices [lindex $pair 0]] getBBox]
  set far [[lindex $slices [lindex $pair 1]] getBBox]
  if {[lindex $pair 0] < 4} {
    soft_blockage [expr {[$near xMax] / double($dbu)}] 0 [expr {[$far xMin] / double($dbu)}] $slice_height
  } else {
    soft_blockage 0 [expr {[$near yMax] / double($dbu)}] $slice_width [expr {[$far yMin] / double($dbu)}]
  }
}

# pins
# core_clk enters at the inside corner, the link ports on the two notch edges beside it
set start [expr {$hub_width + 1.0}]
set next [place_edge_pins [group_ports core_clk] M7 top $start $hub_height $top_pin_tracks]
set link_response [group_ports {hrsp_valid hrsp_ready hrsp_data*}]
set next [place_edge_pins $link_response M5 top [expr {$next + 1.0}] $hub_height $top_pin_tracks]
set link_snoop [group_ports {link_clk hsnp_valid hsnp_credit hsnp_data*}]
place_edge_pins $link_snoop M4 right $hub_width [expr {$hub_height + 1.0}] $top_pin_tracks

# local ports under the hub, crossbar side first
set local [group_ports {lreq_valid lreq_ready lreq_data* lsnp_valid lsnp_ready lsnp_op* lsnp_id* lsnp_addr*
  lwb_valid lwb_ready lwb_id* lwb_beat lwb_dirty lwb_data*}]
set next [place_edge_pins $local M5 bottom $top_hub_halo 0 3]
if {$next > $hub_width} {
  error "local ports run past the hub"
}

# apb at the far end of the short leg, over its strip
set apb [group_ports {apb_clk rst_apb_n apb_*}]
set width [expr {[llength $apb] * 3 * 0.048}]
place_edge_pins $apb M5 top [expr {$hub_width - $top_hub_halo - $width}] $die_height 3

# resets and test on the left edge of the hub
set test [group_ports {rst_core_n rst_link_n test_mode scan_en scan_in* scan_out*}]
place_edge_pins $test M4 left 0 $top_hub_halo $top_pin_tracks

if {[llength [get_ports *]] != [llength $link_response] + [llength $link_snoop] + [llength $local] + \
    [llength $apb] + [llength $test] + 1} {
  error "pin groups do not cover every port"
}

# the hub's first row lies under the local request pins, which hold the M5 straps off the row's
# ground rail, so that rail meets the grid only at the hub's edges; cells there read 10.7% of ground
# bounce in a trial of the grid with sign-off's drop solver (runs/top-power). the row starts at the
# inside corner instead, so that the hub's part of it takes no cells, taps or rail
set first_row_y [expr {round([micron $inset])}]
set hub_right [expr {round([micron $hub_width])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $first_row_y || [$box xMin] >= $hub_right} {
    continue
  }
  set row_site [$row getSite]
  set pitch [$row_site getWidth]
  set x [expr {$pitch * int(ceil(($hub_right - [$box xMin]) / double($pitch))) + [$box xMin]}]
  set sites [expr {([$box xMax] - $x) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $first_row_y $orient HORIZONTAL $sites $pitch
  puts [format "hub first row: %s now starts at %.3f um" $name [expr {$x / double($dbu)}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $top_hub_halo -halo_width_y $top_hub_halo

source $root/flow/scan_swap.tcl

# the regional gates and their enable registers sit at the trunk's root by the inside corner
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set root_groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group [list $inst]
  set driver [driver_of [[$inst findITerm ENA] getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    lappend group $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]]} {
    lappend group $driver
  }
  lappend root_groups [lreverse $group]
}

# fixed cells go side by side in the rows of a box, from its top or bottom row, and stay fixed, because the
# placer's regions cannot take clusters this small (GPL-0304). cells stand apart by the placement
# padding of both neighbours, which the legality check counts, and by spacing sites more
source $root/flow/settings/place.tcl
proc place_in_rows {insts x_low x_high y_low y_high spacing from label {keep_out {}}} {
  global place_padding site_width
  set block [ord::get_db_block]
  set x0 [micron $x_low]
  set x1 [micron $x_high]
  set y0 [micron $y_low]
  set y1 [micron $y_high]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set order [expr {$from eq "top" ? "-decreasing" : "-increasing"}]
  set rows [lmap entry [lsort -integer $order -index 0 $rows] {lindex $entry 1}]
  set occupied {}
  foreach row $rows {
    dict set occupied [[$row getBBox] yMin] {}
  }
  # boxes in um that hold none of these cells
  foreach area $keep_out {
    lassign [lmap value $area {micron $value}] low_x low_y high_x high_y
    foreach row $rows {
      set row_low [[$row getBBox] yMin]
      if {$low_y < [[$row getBBox] yMax] && $high_y > $row_low} {
        dict lappend occupied $row_low [list $low_x $high_x]
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    foreach row $rows {
      set row_low [[$row getBBox] yMin]
      if {[$box yMin] < [[$row getBBox] yMax] && [$box yMax] > $row_low} {
        dict lappend occupied $row_low [list [$box xMin] [$box xMax]]
      }
    }
  }
  set site [expr {round([micron $site_width])}]
  set gap [expr {(2 * $place_padding + $spacing) * $site}]
  set row_index 0
  set cursor {}
  set placed 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$row_index >= [llength $rows]} {
        error "$label: the box holds only $placed of [llength $insts] cells"
      }
      set row [lindex $rows $row_index]
      set box [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      if {![dict exists $cursor $row_index]} {
        dict set cursor $row_index [expr {max([$box xMin], $origin + $site * int(ceil(($x0 - $origin) / double($site))))}]
      }
      set x [dict get $cursor $row_index]
      if {$x + $width > min($x1, [$box xMax])} {
        incr row_index
        continue
      }

      # skip macros, taps and cells already put in this row
      set blocked 0
      foreach span [dict get $occupied [$box yMin]] {
        lassign $span low high
        if {$low < $x + $width + $gap && $high + $gap > $x} {
          set blocked [expr {$origin + $site * int(ceil(($high + $gap - $origin) / double($site)))}]
          break
        }
      }
      if {$blocked} {
        dict set cursor $row_index $blocked
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict set cursor $row_index [expr {$x + $width + $gap}]
      dict lappend occupied [$box yMin] [list $x [expr {$x + $width}]]
      incr placed
      break
    }
  }
  return $placed
}

# each enable register, its buffers and its gate go side by side in the rows of the root. in the
# long leg's three outer rows they keep off the M5 strap columns: there the supply grid feeds the
# outer rail by a V2 and an M3 bar across the two outer rows onto the third's edge, and a fixed gate
# under a bar fails the legality check (DPL-0010, seen on both rows next to the bars). keeping the
# three rows whole instead moved every gate into the vertical leg's part of the root, and the
# branches' first nets below it overflowed M6 and M7 in global route (runs/top-closure)
source $root/flow/settings/pdn.tcl
set outer_row_top [expr {$row_height * floor($hub_height / $row_height + 1e-6)}]
set outer_row_low [expr {$outer_row_top - 3 * $row_height}]
lassign [lrange $top_straps 0 3] strap_layer strap_width strap_pitch strap_offset
set strap_pair [expr {2 * $strap_width + [dict get $top_strap_spacing $strap_layer]}]
set strap_margin 0.3
set core_low_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set root_high_x [expr {$hub_width + $top_gate_root_width}]
set strap_columns {}
set strap_x [expr {$core_low_x + $strap_offset + $strap_pitch * ceil(($hub_width - $core_low_x - $strap_offset - $strap_pair) / $strap_pitch)}]
while {$strap_x < $root_high_x} {
  lappend strap_columns [list [expr {max($hub_width, $strap_x - $strap_margin)}] $outer_row_low \
    [expr {$strap_x + $strap_pair + $strap_margin}] $outer_row_top]
  set strap_x [expr {$strap_x + $strap_pitch}]
}
if {[llength $strap_columns] == 0} {
  error "gate root: no strap column in the long leg's part of the root"
}
puts "gate root: keep-outs over [llength $strap_columns] strap columns: [lmap box $strap_columns {format %.2f [lindex $box 0]}]"
set root_cells [place_in_rows [concat {*}$root_groups] [expr {$hub_width - $top_gate_root_inset}] \
  $root_high_x [expr {$hub_height - $top_gate_root_height}] $hub_height 0 top "gate root" $strap_columns]
puts "gate root: [llength $root_groups] gates, $root_cells cells"

# device snoop channel
# the eight stagings stand together at the bottom of the hub under the register files, beside the
# merge onto lsnp, and each slice's channel register halfway between the slice's pins and its
# staging, in the slice's strip beyond the clock lanes, where the path is long enough to need it.
# left to the placer, each staging and its channel register stood together halfway out, so the
# merge spanned 270 um (-45.1 ps at placement). a cluster for S0 beside the gate root overflowed M6
# at global route, where the branches leave the cluster, so the near slices' registers stay free.
# synthesis names each channel's valid register after the staging's push input
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]]
}
# sites left free beside each register, and the length of strip that holds one slice's channel register
set staging_spacing 25
set channel_register_span 40.0
set channel_fix_distance 300.0
set staging_top $hub_height
foreach inst $regfiles {
  set staging_top [expr {min($staging_top, [[$inst getBBox] yMin] / double($dbu) - $top_hub_halo)}]
}
set stagings {}
foreach index {0 1 2 3 4 5 6 7} {
  set staging [instances_matching "^u_device_snoop\\.g_staging\\\[$index\\\]\\.u_staging\\.(head|tail)_"]
  if {[llength $staging] != 2 * 47} {
    error "device snoop staging $index: [llength $staging] registers, expected 94"
  }
  lappend stagings $staging
}
set staging_cells [place_in_rows [concat {*}$stagings] [expr {$regfile_left + 1.0}] [expr {$hub_width - 1.0}] \
  $top_hub_halo $staging_top $staging_spacing bottom "device snoop staging"]

source $root/flow/settings/clock_top.tcl
set lanes_long [lrange $clock_branch_lanes 0 3]
set lanes_short [lrange $clock_branch_lanes 4 7]
set channel_cells 0
set channels_fixed 0
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  set channel [instances_matching "^u_device_snoop\\.g_staging\\\[$index\\\]\\.u_staging\\.push"]
  foreach inst [instances_matching {^u_device_snoop\.channel_data\[[0-9]+\]}] {
    regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit
    if {$bit / 46 == $index} {
      lappend channel $inst
    }
  }
  if {[llength $channel] != 47} {
    error "device snoop channel $index: [llength $channel] registers, expected 47"
  }
  set pins {}
  foreach iterm [$slice getITerms] {
    if {[string match dsnp_* [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  lassign [centre_of [lindex $stagings $index]] staging_x staging_y
  set distance [expr {abs($pin_x - $staging_x) + abs($pin_y - $staging_y)}]
  if {$distance < $channel_fix_distance} {
    puts [format "device snoop channel %d: left to the placer, pins %.1f um from the staging" $index $distance]
    continue
  }
  incr channels_fixed
  if {$index < 4} {
    set x [expr {($pin_x + $staging_x) / 2.0}]
    set x_low [expr {$x - $channel_register_span / 2.0}]
    set x_high [expr {$x + $channel_register_span / 2.0}]
    set y_low [expr {[tcl::mathfunc::max {*}$lanes_long] + 2.0}]
    set y_high [expr {$hub_height - $top_hub_halo}]
  } else {
    set y [expr {($pin_y + $staging_y) / 2.0}]
    set x_low [expr {[tcl::mathfunc::max {*}$lanes_short] + 2.0}]
    set x_high [expr {$hub_width - $top_hub_halo}]
    set y_low [expr {$y - $channel_register_span / 2.0}]
    set y_high [expr {$y + $channel_register_span / 2.0}]
  }
  incr channel_cells [place_in_rows $channel $x_low $x_high $y_low $y_high $staging_spacing top \
    "device snoop channel $index"]
  puts [format "device snoop channel %d: %d registers around (%.1f, %.1f), pins at (%.1f, %.1f), staging at (%.1f, %.1f)" \
    $index [llength $channel] {*}[centre_of $channel] $pin_x $pin_y $staging_x $staging_y]
}
if {$staging_cells != 8 * 94 || $channel_cells != $channels_fixed * 47} {
  error "device snoop: $staging_cells staging and $channel_cells channel registers fixed, expected 752 and [expr {$channels_fixed * 47}]"
}

# crossbar leg stages
# each leg's copy of the snoop and local request stage stands halfway between the hub's centre,
# where the crossbar's registers are placed, and the leg's far slice, in the strip beyond the clock
# lanes. left free, its valids would follow their wake loads into the gate cluster
set hub_centre [list [expr {$hub_width / 2.0}] [expr {$hub_height / 2.0}]]
foreach leg {0 1} far {3 7} {
  set stage [instances_matching "^u_crossbar\\.g_leg\\\[$leg\\\]\\.stage_"]
  if {[llength $stage] != 104} {
    error "crossbar leg $leg: [llength $stage] stage registers, expected 104"
  }
  set pins {}
  foreach iterm [[lindex $slices $far] getITerms] {
    if {[regexp {^(snp|lreq)_} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  lassign $hub_centre hub_x hub_y
  if {$leg == 0} {
    set x [expr {($pin_x + $hub_x) / 2.0}]
    set placed [place_in_rows $stage [expr {$x - $channel_register_span / 2.0}] [expr {$x + $channel_register_span / 2.0}] \
      [expr {[tcl::mathfunc::max {*}$lanes_long] + 2.0}] [expr {$hub_height - $top_hub_halo}] $staging_spacing top "crossbar leg $leg"]
  } else {
    set y [expr {($pin_y + $hub_y) / 2.0}]
    set placed [place_in_rows $stage [expr {[tcl::mathfunc::max {*}$lanes_short] + 2.0}] [expr {$hub_width - $top_hub_halo}] \
      [expr {$y - $channel_register_span / 2.0}] [expr {$y + $channel_register_span / 2.0}] $staging_spacing top "crossbar leg $leg"]
  }
  if {$placed != 104} {
    error "crossbar leg $leg: $placed of 104 stage registers fixed"
  }
  puts [format "crossbar leg %d: 104 registers around (%.1f, %.1f), far slice's pins at (%.1f, %.1f)" \
    $leg {*}[centre_of $stage] $pin_x $pin_y]
}

# size, pins and scan flops
source $root/flow/summary.tcl
set die [$block getDieArea]
write_summary floorplan [concat [list "level $level" \
  [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  "pins [llength [$block getBTerms]]"] [area_summary]]

write_db $out/2_floorplan.odb
