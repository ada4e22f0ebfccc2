set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in bands of rows, alternate bands run the other way, bands top down or bottom up
proc serpentine {flops band downward} {
  set rows {}
  foreach inst $flops {
    lassign [location $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# a chain runs down the left half of its flops and back up the right half, so both ends are
# at the top, next to the pins
proc loop_order {flops band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set left [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set right [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $left $band 1] [serpentine $right $band 0]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the chain from scan_in to scan_out, each SI on the previous flop's QN
proc stitch {flops index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port leaves its tie, and a tie cell that then drives nothing goes
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# scan flops by clock port; the first stage of a synchronizer is the wrapper's meta register. the
# database keeps a bit's brackets escaped (meta\[7\]), which the pattern takes too: without the
# backslashes it found 6 of the 68 first stages of the routed top of f9c7720, and one chain of
# that top ended on u_control.u_config_sync.meta[7], whose output then reached scan_out[32]
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {$port eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $port $inst
  if {[regexp {\.meta(\\?\[\d+\\?\])?(\$_DFF\w*)?$} [$inst getName]]} {
    lappend first_stages $inst
  }
}

set band [expr {round(5.0 * $dbu)}]
set chains {}
foreach {port first last} [dict get $scan_chains $level] {
  if {![dict exists $domains $port]} {
    error "scan stitch: no flops on $port"
  }
  set flops [dict get $domains $port]
  dict unset domains $port
  set count [expr {$last - $first + 1}]

  # chains of one domain take equal bands of it from left to right
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set start [expr {($index - $first) * $size}]
    set part [lmap entry [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $entry 1}]
    set order [loop_order $part $band]

    # a synchronizer's first stage never ends a chain, since its output would reach the port
    if {[lindex $order end] in $first_stages} {
      set last_plain [llength $order]
      while {[incr last_plain -1] >= 0 && [lindex $order $last_plain] in $first_stages} {}
      if {$last_plain < 0} {
        error "scan stitch: chain $index holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $last_plain $last_plain] [list [lindex $order $last_plain]]]
    }
    stitch $order $index
    lappend chains [format "chain %d on %s: %d flops" $index $port [llength $order]]
  }
}
if {[dict size $domains] > 0} {
  error "scan stitch: flops on [join [dict keys $domains] {, }] belong to no chain"
}
puts [join $chains \n]
