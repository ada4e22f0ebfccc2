source $root/flow/settings/clock_top.tcl

lassign [[odb::dbStringProperty_find $block notch_corner] getValue] corner_x corner_y

proc micron_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "clock: cannot create $name"
  }
  place_at $inst $x $y
  return $inst
}

proc new_net {name {type CLOCK}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock: net $name exists already"
  }
  $net setSigType $type
  return $net
}

# a chain carries the clock from a fixed head net to a fixed tail net in hops, each started by a
# repeater and ended by a group of closely spaced delay buffers, and then one driver of its own
# master, laid from one point to another, across first and then along when the flag says so;
# building it again replaces the cells of the same name
# a stage is then the delay buffer's own delay, and the number of hops follows the distance alone.
# the first repeater stands at the head, so that the head net stays the same whatever the length
# the links between delay buffers are signal nets, which the router keeps on the lower layers. as
# clock nets they were held to M6 and M7, and the dense chains of the first routed top came out up
# to 62 ps later than their estimate
proc build_chain {name head tail delays last_master from to {across_first 0}} {
  global clock_delay_buffer clock_chain_pitch clock_chain_hop clock_chain_repeater
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_net_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set bend [expr {$across_first ? [list $x1 $y0] : [list $x0 $y1]}]
  set path [list $from $bend $to]
  set length [path_length $path]

  # cells by distance along the path; a chain of no length keeps its delay buffers at the head
  set hops [expr {int(ceil($length / $clock_chain_hop))}]
  set stages {}
  if {$hops == 0} {
    for {set index 0} {$index < $delays} {incr index} {
      lappend stages [list $clock_delay_buffer 0.0]
    }
  }
  for {set hop 0} {$hop < $hops} {incr hop} {
    set start [expr {$length * $hop / $hops}]
    set end [expr {$length * ($hop + 1) / $hops}]
    lappend stages [list $clock_chain_repeater $start]
    set count [expr {$delays / $hops + ($hop < $delays % $hops)}]
    set pitch [expr {min($clock_chain_pitch, ($end - $start) / 2.0 / max(1, $count))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend stages [list $clock_delay_buffer [expr {$end - $pitch * ($count - $index)}]]
    }
  }
  lappend stages [list $last_master $length]

  set cells {}
  set input $head
  for {set index 0} {$index < [llength $stages]} {incr index} {
    lassign [lindex $stages $index] master distance
    set inst [new_buffer ${name}_$index $master {*}[along $path $distance]]
    [$inst findITerm A] connect $input
    if {$index == [llength $stages] - 1} {
      set input $tail
    } else {
      set input [new_net ${name}_net_$index [expr {$master eq $clock_delay_buffer ? "SIGNAL" : "CLOCK"}]]
    }
    [$inst findITerm Y] connect $input
    lappend cells $inst
  }
  return $cells
}

# point at a distance along a path of straight pieces
proc along {path distance} {
  lassign [lindex $path 0] axis side
  foreach point [lrange $path 1 end] {
    lassign $point next_axis next_side
    set piece [expr {abs($next_axis - $axis) + abs($next_side - $side)}]
    if {$distance <= $piece || $piece == 0} {
      set fraction [expr {$piece == 0 ? 0.0 : $distance / $piece}]
      return [list [expr {$axis + ($next_axis - $axis) * $fraction}] [expr {$side + ($next_side - $side) * $fraction}]]
    }
    set distance [expr {$distance - $piece}]
    set axis $next_axis
    set side $next_side
  }
  return [list $axis $side]
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# clock arrival at SS, latest edge; the caller takes the derates out first
proc arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no timing pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# every net of the tree below a tap, following buffers and inverters
proc tree_nets {tap} {
  set nets [list $tap]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# leaf nets drive registers and no buffer
# the tree builder's dummy loads (clkload) balance a leaf and drive nothing, so they do not count as
# buffers. counted, they made their leaves look like upper levels, and the first routed top had up
# to 90 registers moved onto one leaf buffer, some 60 um from it
proc leaf_nets {tap} {
  set leaves {}
  foreach net [tree_nets $tap] {
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set inst [$iterm getInst]
        incr registers [is_register $inst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [drives_net $inst]} {
          incr buffers
        }
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the leaf net whose driver stands nearest a pin, as its distance in um, the net and the driver
proc nearest_leaf_of {pin leaves} {
  lassign [micron_point $pin] x y
  set best {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [micron_point $iterm] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net [$iterm getInst]]
        }
      }
    }
  }
  return $best
}

# a clock pin joins the leaf net whose driver stands nearest. where that driver stands further than
# clock_leaf_reach from the pin, the pin gets a driver of its own of the leaf driver's master, fed
# from the leaf driver's input net and standing at the pin, so that it keeps the leaf's number of
# stages: the tree stage of 4201320 moved the link reset synchronizer's first stage onto a link_clk
# leaf 55.7 um from its driver, where a leaf of 62 um had broken the clock slew limit at TT
proc hang_on_leaf {pins tap} {
  global clock_leaf_reach
  set leaves [leaf_nets $tap]
  if {[llength $leaves] == 0} {
    error "clock: no leaf nets below [$tap getName]"
  }
  set index 0
  foreach pin $pins {
    lassign [nearest_leaf_of $pin $leaves] distance leaf leaf_driver
    $pin disconnect
    if {$distance <= $clock_leaf_reach} {
      $pin connect $leaf
      puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$leaf getName] $distance]
      continue
    }
    set name [$tap getName]_own_$index
    set driver [new_buffer clkbuf_$name [[$leaf_driver getMaster] getName] {*}[micron_point $pin]]
    [$driver findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set net [new_net clknet_$name]
    [$driver findITerm Y] connect $net
    $pin connect $net
    puts [format "clock: %s/%s on %s of its own beside it, %.1f um from %s" [[$pin getInst] getName] \
      [[$pin getMTerm] getName] [$driver getName] $distance [$leaf_driver getName]]
    incr index
  }
}

# clock sources and their loads
set core_net [[$block findBTerm core_clk] getNet]
set link_net [[$block findBTerm link_clk] getNet]
set apb_net [[$block findBTerm apb_clk] getNet]
set gates {}
set hub_registers {}
set core_memory_pins {}
foreach iterm [clock_sinks $core_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend core_memory_pins $iterm
  } else {
    lappend hub_registers $iterm
  }
}
set link_memory_pins {}
foreach iterm [clock_sinks $link_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend link_memory_pins $iterm
  }
}
puts "clock: [llength $gates] gates, [llength $hub_registers] hub registers, [llength $core_memory_pins] core and\
  [llength $link_memory_pins] link memory clock pins"

# gates by what they drive: a slice or the buffer banks
set slice_gates {}
set bank_gate ""
set bank_pins {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [clock_sinks $output] {
    lappend loads $iterm
  }
  set masters [lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]]
  if {$masters eq "rampion_slice" && [llength $loads] == 1} {
    dict set slice_gates [[[lindex $loads 0] getInst] getName] [list $gate [lindex $loads 0]]
  } elseif {$masters eq "fakeram_256x64" && $bank_gate eq ""} {
    set bank_gate $gate
    set bank_pins $loads
  } else {
    error "clock: gate [$gate getName] drives $masters"
  }
}
if {[dict size $slice_gates] != 8 || $bank_gate eq ""} {
  error "clock: expected eight slice gates and one bank gate, found [dict size $slice_gates]"
}

# root buffer just inside the corner, on the core_clk pin's own net
set root_buffer [new_buffer clock_root $clock_root_buffer [expr {$corner_x - 1.0}] [expr {$corner_y - 1.5}]]
[$root_buffer findITerm A] connect $core_net
set root_net [new_net clock_root_net]
# a shared delay behind the root buffer, whose last cell drives the gates and every chain: derated
# skew over all core_clk sinks counts the late less the early arrival only below the deepest pin
# that they share, so delay that every chain would carry on its own is laid once ahead of the split
set root_point [list [expr {$corner_x - 1.0}] [expr {$corner_y - 1.5}]]
if {$clock_shared_delays > 0} {
  set root_head [new_net clock_root_head]
  [$root_buffer findITerm Y] connect $root_head
  build_chain clock_root_delay $root_head $root_net $clock_shared_delays $clock_root_buffer $root_point $root_point
} else {
  [$root_buffer findITerm Y] connect $root_net
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root_net
}

# gate cluster: the enable, busy and wake registers of the clock unit join their gates at the root
set gate_x {}
foreach gate $gates {
  lappend gate_x [lindex [micron_point [$gate findITerm GCLK]] 0]
}
set cluster_left [tcl::mathfunc::min {*}$gate_x]
set cluster_right [tcl::mathfunc::max {*}$gate_x]
set moved 0
foreach iterm $hub_registers {
  set inst [$iterm getInst]
  if {[string match u_clock.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set x [expr {$cluster_left + ($cluster_right - $cluster_left) * ($moved % 8) / 7.0}]
    place_at $inst $x [expr {$corner_y - 2.5 - 0.6 * ($moved / 8)}]
    incr moved
  }
}
puts "clock: $moved clock unit registers moved to the gate cluster"

# hub registers
# placement spreads them over the hub and up both strips, so they hang on one tap per region, each
# behind a chain of its own laid from the root toward the region; the chains set the regions apart
# in delay by whole stages and bring every region to the same arrival
# the early registers (clock_early_registers) form a region of their own, whatever their place, with
# its own chain and tree, aimed at clock_early_goal
set regions {}
set early_sinks {}
foreach iterm $hub_registers {
  if {[lsearch -exact [lmap pattern $clock_early_registers {string match $pattern [[$iterm getInst] getName]}] 1] >= 0} {
    lappend early_sinks $iterm
    continue
  }
  lassign [micron_point $iterm] x y
  dict lappend regions [list [expr {int($x / $clock_hub_region)}] [expr {int($y / $clock_hub_region)}]] $iterm
}
if {[llength $early_sinks] == 0} {
  error "clock: no register matches clock_early_registers"
}
dict set regions early $early_sinks
set chains {}
set region_index 0
foreach key [lsort -dictionary [dict keys $regions]] {
  set sinks [dict get $regions $key]
  set kind [expr {$key eq "early" ? "early" : "hub"}]
  set tap [new_net clock_${kind}_tap_$region_index]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [micron_point $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $tap
  }
  set centre [list [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]]
  set across_first [expr {[lindex $centre 1] > $corner_y}]
  dict set chains ${kind}_$region_index [dict create name clock_${kind}_delay_$region_index head $root_net tail $tap \
    delays $clock_hub_delays last $clock_tap_driver from $root_point to $centre across $across_first \
    sinks $sinks target $kind]
  incr region_index
}
puts "clock: hub registers in $region_index regions of $clock_hub_region um, [llength $early_sinks] of them early"

# memories
# a tree would clock the memories apart from the registers, so each memory clock pin gets a chain
# of its own, the buffer banks behind one driver at their gate and the register files from the root
set bank_drive [new_buffer clock_bank_drive $clock_tree_root_buffer {*}[micron_point [$bank_gate findITerm GCLK]]]
[$bank_drive findITerm A] connect [[$bank_gate findITerm GCLK] getNet]
set bank_net [new_net clock_bank_net]
[$bank_drive findITerm Y] connect $bank_net
set memory_index 0
foreach {head from pins} [list $bank_net [micron_point [$bank_gate findITerm GCLK]] $bank_pins \
    $root_net $root_point $core_memory_pins] {
  foreach iterm $pins {
    set tap [new_net clock_memory_tap_$memory_index]
    set to [micron_point $iterm]
    $iterm disconnect
    $iterm connect $tap
    dict set chains memory_$memory_index [dict create name clock_memory_delay_$memory_index head $head tail $tap \
      delays $clock_memory_delays last $clock_tap_driver from $from to $to across 0 sinks [list $iterm] target hub]
    incr memory_index
  }
}

# the link side of the register files waits for its tree
foreach iterm $link_memory_pins {
  $iterm disconnect
}

# branches
# each slice gate drives its own branch along the strip of its leg; every branch has the same
# wire length and the same cells. near branches run out past their slice and double back, with
# the turn at a buffer so that each hop's wire is as long as the distance it covers
set long_leg {}
set short_leg {}
dict for {name entry} $slice_gates {
  lassign [[$block findInst $name] getLocation] x y
  if {$y < $corner_y * $dbu} {
    lappend long_leg [list $x $name]
  } else {
    lappend short_leg [list $y $name]
  }
}
if {[llength $long_leg] != 4 || [llength $short_leg] != 4} {
  error "clock: expected four slices on each leg"
}
set branch_slices [concat [lmap entry [lsort -integer -index 0 $long_leg] {lindex $entry 1}] \
  [lmap entry [lsort -integer -index 0 $short_leg] {lindex $entry 1}]]

# a branch in lane coordinates: the axis runs along the strip, the side across it
set branches {}
foreach name $branch_slices lane $clock_branch_lanes index {0 1 2 3 4 5 6 7} {
  lassign [dict get $slice_gates $name] gate pin
  lassign [micron_point [$gate findITerm GCLK]] gate_x gate_y
  lassign [micron_point $pin] pin_x pin_y
  set box [[$block findInst $name] getBBox]
  if {$index < 4} {
    set end_side [expr {[$box yMax] / double($dbu) + $clock_branch_end_offset}]
    set branch [dict create long 1 lane $lane start_axis $gate_x start_side $gate_y end_axis $pin_x end_side $end_side]
  } else {
    set end_side [expr {[$box yMin] / double($dbu) - $clock_branch_end_offset}]
    set branch [dict create long 0 lane $lane start_axis $gate_y start_side $gate_x end_axis $end_side end_side $pin_x]
  }
  dict with branch {
    set natural [expr {abs($start_side - $lane) + ($end_axis - $start_axis) + abs($lane - $end_side)}]
  }
  dict set branch natural $natural
  dict set branches $name $branch
}
set branch_length [tcl::mathfunc::max {*}[lmap {name branch} $branches {dict get $branch natural}]]
set hop [expr {$branch_length / $clock_branch_hops}]
puts [format "clock: branches of %.1f um in %d hops of %.1f um" $branch_length $clock_branch_hops $hop]

create_ndr -name clock_branch -width $clock_branch_ndr_width -spacing $clock_branch_ndr_spacing
set branch_cells {}
dict for {name branch} $branches {
  dict with branch {}
  set extra [expr {$branch_length - $natural}]
  set points {}
  if {$extra < $hop / 2} {
    set path [list [list $start_axis $start_side] [list $start_axis $lane] [list $end_axis $lane] [list $end_axis $end_side]]
    for {set index 0} {$index <= $clock_branch_hops} {incr index} {
      lappend points [along $path [expr {$index * [path_length $path] / $clock_branch_hops}]]
    }
  } else {
    # the return lane lies toward the slice, so the offset adds no length
    set toward [expr {$end_side < $lane ? -1 : 1}]
    set return_lane [expr {$lane + $toward * $clock_branch_return_offset}]
    set turn [expr {$end_axis + $extra / 2}]
    set outward [list [list $start_axis $start_side] [list $start_axis $lane] [list $turn $lane]]
    set back [list [list $turn $lane] [list $turn $return_lane] [list $end_axis $return_lane] [list $end_axis $end_side]]
    set out_hops [expr {max(1, min($clock_branch_hops - 1, round([path_length $outward] / $hop)))}]
    set back_hops [expr {$clock_branch_hops - $out_hops}]
    for {set index 0} {$index <= $out_hops} {incr index} {
      lappend points [along $outward [expr {$index * [path_length $outward] / $out_hops}]]
    }
    for {set index 1} {$index <= $back_hops} {incr index} {
      lappend points [along $back [expr {$index * [path_length $back] / $back_hops}]]
    }
  }

  # back to x and y
  set places [lmap point $points {
    expr {$long ? [list [lindex $point 0] [lindex $point 1]] : [list [lindex $point 1] [lindex $point 0]]}
  }]

  # hop buffers, the last of which drives the slice pin; the first place belongs to the trim
  # chain's driver at the gate
  lassign [dict get $slice_gates $name] gate pin
  set gate_net [$pin getNet]
  $pin disconnect
  set load [new_net clock_branch_${name}_end]
  $pin connect $load
  assign_ndr -ndr clock_branch -net [$load getName]
  set cells {}
  for {set index $clock_branch_hops} {$index >= 1} {incr index -1} {
    lassign [lindex $places $index] x y
    set master [expr {$index == $clock_branch_hops ? $clock_branch_end_buffer : $clock_branch_buffer}]
    set inst [new_buffer clock_branch_${name}_$index $master $x $y]
    [$inst findITerm Y] connect $load
    set load [new_net clock_branch_${name}_net_$index]
    assign_ndr -ndr clock_branch -net [$load getName]
    [$inst findITerm A] connect $load
    set cells [linsert $cells 0 $inst]
  }
  dict set branch_cells $name [dict create hops $cells pin $pin]
  dict set chains branch_$name [dict create name clock_trim_$name head $gate_net tail $load delays 0 \
    last $clock_branch_buffer from [lindex $places 0] to [lindex $places 0] across 0 sinks [list $pin] target slice \
    leg [expr {$long ? "long" : "short"}]]
}

proc build {chain} {
  dict with chain {
    build_chain $name $head $tail $delays $last $from $to $across
  }
}
dict for {key chain} $chains {
  build $chain
}

# trees of the hub's regions, link_clk and apb_clk
# the tree builder leaves every net it is not given, so the root, the chains and the branches stay
set taps {}
dict for {key chain} $chains {
  if {[regexp {^(hub|early)_} $key]} {
    lappend taps [[dict get $chain tail] getName]
  }
}
clock_tree_synthesis -clk_nets [concat $taps [list [$link_net getName] [$apb_net getName]]] \
  -buf_list $clock_tree_buffers -root_buf $clock_tree_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_tree_cluster_size -sink_clustering_max_diameter $clock_tree_cluster_diameter \
  -apply_ndr none

# the tree builder hangs a few registers on the nets between its levels, well ahead of the
# leaves, so they move to the nearest leaf. this holds for the link_clk and apb_clk trees as for the
# hub's: on the routed top of f9c7720 the link reset synchronizer's first stage hung on an upper
# link_clk net, 74 um from its BUFx12f driver, and read 82.2 ps of clock slew at TT
set early_taps {}
dict for {key chain} $chains {
  if {[regexp {^(hub|early)_} $key]} {
    lappend early_taps [dict get $chain tail]
  }
}
foreach tap [concat $early_taps [list $link_net $apb_net]] {
  set early {}
  set leaves [leaf_nets $tap]
  foreach net [tree_nets $tap] {
    if {$net in $leaves} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
        lappend early $iterm
      }
    }
  }
  if {[llength $early] > 0} {
    hang_on_leaf $early $tap
  }
}

# the link side of the register files
# each clock pin gets a driver of its own on the nearest leaf's input net, standing at the pin. a
# register file's clock pin is 25 fF, and hung on the leaf itself it slowed the edge at that leaf's
# flops to 123 ps at TT; a driver beside the leaf's, 28 um from the pin, left 61.3 ps at TT at the
# egress FIFO's g_file[0] rclk on the routed top of d3b610a
set link_leaves [leaf_nets $link_net]
set memory_index 0
foreach iterm $link_memory_pins {
  set best [nearest_leaf_of $iterm $link_leaves]
  if {$best eq ""} {
    error "clock: no link_clk leaf for [[$iterm getInst] getName]"
  }
  set leaf_driver [lindex $best 2]
  set driver [new_buffer clock_link_memory_$memory_index $clock_tap_driver {*}[micron_point $iterm]]
  [$driver findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [new_net clock_link_memory_net_$memory_index]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  puts [format "clock: %s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$driver getName] [$leaf_driver getName] [lindex $best 0]]
  incr memory_index
}

# trim the chains to the window, with the derates of the constraints taken out
# the hub's regions and the memories aim at the window's middle, the slice pins at the middle of
# the window less the slice's own shortest and longest insertion, and every branch keeps the same
# number of stages
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
lassign $clock_sink_window window_low window_high
lassign $clock_slice_insertion slice_shortest slice_longest
set goals [dict create hub [expr {($window_low + $window_high) / 2.0}] early $clock_early_goal \
  slice [expr {($window_low - $slice_shortest + $window_high - $slice_longest) / 2.0}]]

# wire of each leg's branches, by its layer at the rule's width
set leg_wire {}
foreach {layer resistance capacitance} $layer_rc {
  dict for {leg leg_layer} $clock_branch_layers {
    if {$layer eq $leg_layer} {
      dict set leg_wire $leg [list [expr {$resistance / $clock_branch_width}] $capacitance]
    }
  }
}

proc leg_estimate {leg} {
  global leg_wire
  lassign [dict get $leg_wire $leg] resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
}

# mean delay of a chain's delay buffers, each to the input of the cell after it
proc stage_delay {chain} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set name [dict get $chain name]
  set count [dict get $chain delays]
  if {$count == 0} {
    return 0.0
  }
  set sum 0.0
  set measured 0
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    if {[[$inst getMaster] getName] eq $clock_delay_buffer} {
      set next [$block findInst ${name}_[expr {$index + 1}]]
      set sum [expr {$sum + [arrival [$next findITerm A]] - [arrival [$inst findITerm A]]}]
      incr measured
    }
  }
  return [expr {$measured ? $sum / $measured : 0.0}]
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_register [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# a new size drops the parasitics of the cell's nets, and a full estimate per trial takes 3 s, so
# only those two nets are estimated again
proc resize {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  foreach pin_name {A Y} {
    est::estimate_parasitic_net [[sta::find_pin [$inst getName]/$pin_name] net]
  }
}

# slowest edge at a pin, rising or falling
proc pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_slew {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {pin_slew $iterm}]]
}

# a delay buffer on a leaf buffer's input, beside it
proc delay_leaf {leaf index} {
  global clock_delay_buffer
  set input [$leaf findITerm A]
  set upper [$input getNet]
  set delay [new_buffer clock_leaf_delay_$index $clock_delay_buffer {*}[micron_point $input]]
  set net [new_net clock_leaf_delay_net_$index]
  $input disconnect
  [$delay findITerm A] connect $upper
  [$delay findITerm Y] connect $net
  $input connect $net
  return $delay
}

# the sizes of a leaf's delay buffer and of the leaf buffer that bring its registers nearest the
# target, or no delay buffer where none is nearer
proc size_leaf {delay driver sinks target} {
  global clock_fine_delay_buffers clock_leaf_buffers clock_leaf_slew
  set nominal [[$driver getMaster] getName]
  set input [$driver findITerm A]
  set upper [[$delay findITerm A] getNet]
  $input disconnect
  $input connect $upper
  est::estimate_parasitic_net [[sta::find_pin [$driver getName]/A] net]
  set best [list [expr {abs([mean_arrival $sinks] - $target)}] {} $nominal]
  $input disconnect
  $input connect [[$delay findITerm Y] getNet]
  resize $delay [[$delay getMaster] getName]
  foreach delay_name $clock_fine_delay_buffers {
    resize $delay $delay_name
    foreach driver_name $clock_leaf_buffers {
      resize $driver $driver_name
      set miss [expr {abs([mean_arrival $sinks] - $target)}]
      if {[worst_slew $sinks] <= $clock_leaf_slew && $miss < [lindex $best 0]} {
        set best [list $miss $delay_name $driver_name]
      }
    }
  }
  resize $driver [lindex $best 2]
  if {[lindex $best 1] ne ""} {
    resize $delay [lindex $best 1]
    return 1
  }
  set net [[$delay findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $upper
  est::estimate_parasitic_net [[sta::find_pin [$driver getName]/A] net]
  return 0
}

# far leaves
# the tree builder can leave a net of its lower levels driving registers from where that level
# stands: on the routed top of 3655fae one such net (clknet_3_7_0_clock_hub_tap_1) ran from a
# BUFx12f to 12 registers up to 62 um away, and its wire alone slowed the edge to 62.4 ps at TT. the
# registers of a leaf whose farthest register lies beyond the reach are grouped, each group within
# the reach of its first register, and each group gets a buffer of its own at its centre, which
# drives it; one buffer among registers spread wider than that (the early registers lie across the
# egress) still drives long wires. the leaves' balancing below then takes each as any other leaf
set far_leaves 0
dict for {key chain} $chains {
  if {![regexp {^(hub|early)_} $key]} {
    continue
  }
  foreach net [leaf_nets [dict get $chain tail]] {
    set driver [$net getFirstOutput]
    lassign [micron_point $driver] driver_x driver_y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [micron_point $iterm] x y
      lappend loads [list $iterm $x $y]
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach <= $clock_leaf_reach} {
      continue
    }
    set groups {}
    foreach load [lsort -real -index 1 $loads] {
      lassign $load iterm x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_leaf_reach} {
          lset groups $index 1 end+1 $load
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $load]]
      }
    }
    foreach group $groups {
      set members [lindex $group 1]
      set count [llength $members]
      set sum_x 0
      set sum_y 0
      foreach load $members {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set buffer [new_buffer clkbuf_far_$far_leaves [[[$driver getInst] getMaster] getName] $x $y]
      set leaf [new_net clknet_far_$far_leaves]
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      puts [format "clock: %s drove %d loads up to %.1f um away, %d of them now on %s at %.1f %.1f" [$net getName] \
        [llength $loads] $reach $count [$buffer getName] $x $y]
      incr far_leaves
    }
  }
}
puts "clock: $far_leaves far leaves"

# leaves of each hub region
# a leaf earlier than the region's latest leaf by more than the gap gets a delay buffer ahead of
# it, and the pair of sizes of both that brings it nearest; a leaf still early gets a second one.
# only leaves behind a delay buffer of their own are sized, because on the tree's net a larger
# size loads the neighbours, and sizing every leaf toward the target made far leaves 12 ps later
detailed_placement
estimate_parasitics -placement
set leaf_index 0
set leaf_delays 0
set region_leaves {}
dict for {key chain} $chains {
  if {![regexp {^(hub|early)_} $key]} {
    continue
  }
  set leaves {}
  foreach net [leaf_nets [dict get $chain tail]] {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_* [$driver getName]]} {
      set sinks [register_sinks $net]
      lappend leaves [list $driver $sinks [mean_arrival $sinks]]
    }
  }
  if {[llength $leaves] > 1} {
    dict set region_leaves $key [list [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 2}]] $leaves]
  }
}
foreach pass {1 2} {
  set delayed {}
  dict for {key entry} $region_leaves {
    lassign $entry target leaves
    foreach leaf $leaves {
      lassign $leaf driver sinks
      if {[mean_arrival $sinks] < $target - $clock_leaf_gap} {
        lappend delayed [list [delay_leaf $driver $leaf_index] $driver $sinks $target]
        incr leaf_index
      }
    }
  }
  estimate_parasitics -placement
  foreach leaf $delayed {
    incr leaf_delays [size_leaf {*}$leaf]
  }
}
estimate_parasitics -placement
dict for {key entry} $region_leaves {
  lassign $entry target leaves
  set before [lmap leaf $leaves {lindex $leaf 2}]
  set after [lmap leaf $leaves {mean_arrival [lindex $leaf 1]}]
  puts [format "clock: %s leaves %.1f to %.1f, balanced %.1f to %.1f (%d leaves)" $key [tcl::mathfunc::min {*}$before] \
    [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [llength $leaves]]
}
puts "clock: $leaf_delays leaf delay buffers"

# cells of a chain in order, the driver last
proc chain_cells {name} {
  set block [ord::get_db_block]
  set cells {}
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    lappend cells $inst
  }
  return $cells
}

# fine trim of one chain: every pair of sizes for its last delay buffer and its driver is timed at
# one probe pin, and the pair nearest the goal is kept. a chain of many sinks is probed at the
# driver's load, with the offset to its sinks' mean taken once at the nominal sizes. returns the
# mean at the nominal sizes and at the pair kept
proc fine_trim {chain goal} {
  global clock_delay_buffer clock_fine_delay_buffers clock_fine_drivers clock_fine_slew
  set cells [chain_cells [dict get $chain name]]
  set driver [lindex $cells end]
  set delay [lindex $cells end-1]
  set delay_names [list {}]
  if {$delay ne "" && [lsearch $clock_fine_delay_buffers [[$delay getMaster] getName]] >= 0} {
    set delay_names $clock_fine_delay_buffers
    resize $delay $clock_delay_buffer
  }
  resize $driver [dict get $chain last]
  set load [lindex [clock_sinks [[$driver findITerm Y] getNet]] 0]
  set sinks [dict get $chain sinks]
  set probe [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : $load}]
  set nominal [mean_arrival $sinks]
  set offset [expr {$nominal - [arrival $probe]}]
  set slew_limit [expr {max($clock_fine_slew, [pin_slew $load])}]
  set best [list [expr {abs($nominal - $goal)}] [lindex $delay_names 0] [dict get $chain last] $nominal]
  if {[lindex $delay_names 0] ne ""} {
    lset best 1 $clock_delay_buffer
  }
  foreach delay_name $delay_names {
    if {$delay_name ne ""} {
      resize $delay $delay_name
    }
    foreach driver_name $clock_fine_drivers {
      resize $driver $driver_name
      if {[pin_slew $load] > $slew_limit} {
        continue
      }
      set value [expr {[arrival $probe] + $offset}]
      if {abs($value - $goal) < [lindex $best 0]} {
        set best [list [expr {abs($value - $goal)}] $delay_name $driver_name $value]
      }
    }
  }
  lassign $best miss delay_name driver_name value
  if {$delay_name ne ""} {
    resize $delay $delay_name
  }
  resize $driver $driver_name
  return [list $nominal $value]
}

# fine trim of every chain, the branches with their leg's wire; gives each chain's mean at the
# nominal sizes and as trimmed
# the branches share their count of cells, and each branch's last trim buffer and first hop driver
# take their own sizes. the long leg's M6 has more capacitance than the short leg's M7, and the
# delay buffers of the trim stand wherever the gate cluster leaves room, so matched cells alone
# left the pins up to 25 ps apart
proc fine_pass {} {
  global chains goals clock_branch_layers root
  set results {}
  dict for {key chain} $chains {
    if {[dict get $chain target] ne "slice"} {
      dict set results $key [fine_trim $chain [dict get $goals [dict get $chain target]]]
    }
  }
  dict for {leg layer} $clock_branch_layers {
    leg_estimate $leg
    dict for {key chain} $chains {
      if {[dict get $chain target] eq "slice" && [dict get $chain leg] eq $leg} {
        dict set results $key [fine_trim $chain [dict get $goals slice]]
      }
    }
  }
  source $root/flow/settings/rc.tcl
  estimate_parasitics -placement
  return $results
}

# whole stages first, then sizes; a chain moves by a stage only when no pair of sizes brings it
# within the tolerance, and never straight back to where it stood a round before
set last_shifts {}
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set steps {}
  dict for {key chain} $chains {
    set step [stage_delay $chain]
    if {$step > 0} {
      lappend steps $step
    }
  }
  set step [expr {[llength $steps] ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : $clock_delay_step}]
  set results [fine_pass]

  # the slice pins move together, so that every branch keeps the same cells
  set groups {}
  dict for {key chain} $chains {
    dict lappend groups [expr {[dict get $chain target] eq "slice" ? "branches" : $key}] $key
  }

  set changed 0
  set summary {}
  dict for {group keys} $groups {
    set first [dict get $chains [lindex $keys 0]]
    set goal [dict get $goals [dict get $first target]]
    set nominal 0.0
    set miss 0.0
    foreach key $keys {
      lassign [dict get $results $key] key_nominal key_value
      set nominal [expr {$nominal + $key_nominal / [llength $keys]}]
      set miss [expr {max($miss, abs($key_value - $goal))}]
    }
    # a chain laid over a long way has slower stages than the median, so it trims by its own
    set own [stage_delay $first]
    set error [expr {($goal - $nominal) / ($own > 0 ? $own : $step)}]
    set shift 0
    if {$miss > $clock_fine_tolerance} {
      set shift [expr {round($error)}]
      if {$shift == 0 && $group ne "branches"} {
        set shift [expr {$error > 0 ? 1 : -1}]
      }
    }
    if {[dict exists $last_shifts $group] && $shift * [dict get $last_shifts $group] < 0} {
      set shift 0
    }
    dict set last_shifts $group $shift
    lappend summary [format "%s %.0f/%.1f" $group $nominal $miss]
    set count [expr {max(0, [dict get $first delays] + $shift)}]
    if {$count == [dict get $first delays]} {
      continue
    }
    set changed 1
    foreach key $keys {
      dict set chains $key delays $count
      build [dict get $chains $key]
    }
  }
  puts [format "clock: trim round %d, stage %.1f ps, nominal means / largest miss %s" $round $step [join $summary {, }]]
  if {!$changed} {
    break
  }
}

# sizes again on legal places
detailed_placement
estimate_parasitics -placement
fine_pass

# legal places; the trunk's own cells then stay where they are
detailed_placement
set trunk_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|hub_delay|early_delay|bank_drive|memory_delay|trim|branch)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr trunk_cells
  }
}
estimate_parasitics -placement

# figures at SS without derate
proc spread {iterms} {
  set values [lmap iterm $iterms {arrival $iterm}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
proc tree_sinks {net} {
  set sinks {}
  foreach net [tree_nets $net] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ([is_register [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc net_length {net} {
  set points [lmap iterm [$net getITerms] {micron_point $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

puts "clock: arrivals at SS without derate, in ps"
foreach {label iterms} [list "hub registers" $hub_registers "core memories" $core_memory_pins "buffer banks" $bank_pins \
    "link_clk" [tree_sinks $link_net] "apb_clk" [tree_sinks $apb_net]] {
  puts [format "clock:   %-14s min %6.1f mean %6.1f max %6.1f (%d pins)" $label {*}[spread $iterms] [llength $iterms]]
}
proc fine_sizes {chain} {
  set names [lmap inst [lrange [chain_cells [dict get $chain name]] end-1 end] {
    regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}
  }]
  return [join $names " and "]
}
dict for {key chain} $chains {
  if {[dict get $chain target] in {hub early}} {
    puts [format "clock:   %-14s min %6.1f mean %6.1f max %6.1f (%d pins, %d stages, %s)" $key {*}[spread [dict get $chain sinks]] \
      [llength [dict get $chain sinks]] [dict get $chain delays] [fine_sizes $chain]]
  }
}
foreach name $branch_slices {
  set branch [dict get $branch_cells $name]
  leg_estimate [dict get $chains branch_$name leg]
  set pin [dict get $branch pin]
  set count [expr {[dict get $chains branch_$name delays] + 1 + [llength [dict get $branch hops]]}]
  set wire 0.0
  foreach inst [dict get $branch hops] {
    set wire [expr {$wire + [net_length [[$inst findITerm A] getNet]]}]
  }
  puts [format "clock:   %-9s pin %6.1f, sinks %6.1f to %6.1f with the slice's %.0f to %.0f, %d buffers, %.1f um of hops, %s" \
    $name [arrival $pin] [expr {[arrival $pin] + $slice_shortest}] [expr {[arrival $pin] + $slice_longest}] $slice_shortest \
    $slice_longest $count $wire [fine_sizes [dict get $chains branch_$name]]]
}
puts "clock: $trunk_cells trunk cells"

# arrivals outside the window are left to timing repair and sign-off, but named here
source $root/flow/settings/rc.tcl
estimate_parasitics -placement
set outside {}
foreach {label iterms} [list "hub registers" $hub_registers "memories" [concat $core_memory_pins $bank_pins]] {
  lassign [spread $iterms] low mean high
  if {$low < $window_low || $high > $window_high} {
    lappend outside [format "%s %.1f to %.1f" $label $low $high]
  }
}
foreach name $branch_slices {
  leg_estimate [dict get $chains branch_$name leg]
  set pin [arrival [dict get $branch_cells $name pin]]
  if {$pin + $slice_shortest < $window_low || $pin + $slice_longest > $window_high} {
    lappend outside [format "%s sinks %.1f to %.1f" $name [expr {$pin + $slice_shortest}] [expr {$pin + $slice_longest}]]
  }
}
if {[llength $outside] > 0} {
  puts "clock: warning, outside the window of $window_low to $window_high ps: [join $outside {, }]"
}

# the constraints and wire estimates come back as they were
source $root/flow/settings/rc.tcl
read_sdc $::env(FLOW_SDC)
