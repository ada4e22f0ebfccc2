# the top's notch is one obstruction on every layer, and a wide one, so the kit's spacing table keeps
# a wire 72 nm from it where a wire beside a narrow shape keeps 24 nm. at the L's inside corner the
# detailed router left wires on the tracks inside that distance and could not move them off: from
# its 28th to its 40th round it held 3 spacing violations there, an M4 wire 40 nm under the notch's
# lower edge and an M4 line end and an M5 wire 45 and 56 nm from its left edge. near the corner the
# tracks that a wire may not use beside the notch are therefore covered for the detailed route by
# narrow obstructions of one wire's width, which ask only the narrow spacing of the wires beside
# them; a line end on a track that meets a notch edge stops at a narrow strip across the tracks,
# one wire wide, the wide spacing from that edge less the end-of-line spacing. each stays clear
# of the notch, so that it is not merged into the wide shape. they go after the route, so no
# database or view holds them

# the kit's spacing of minimum metal from wide metal on the layers where the router stuck, in um,
# and how far from the corner along each notch edge the tracks are covered, short of the link ports
# on the edges
set notch_track_spacing {M4 0.072 M5 0.072}
set notch_track_reach 0.9
# the notch corner in database units, or nothing at a level without a notch
proc notch_corner {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block notch_corner]
  if {$property eq "NULL"} {
    return {}
  }
  set dbu [$block getDefUnits]
  return [lmap value [$property getValue] {expr {round($value * $dbu)}}]
}

proc notch_track_obstructions {} {
  global notch_track_spacing notch_track_reach
  set block [ord::get_db_block]
  set corner [notch_corner]
  if {[llength $corner] == 0} {
    return {}
  }
  set dbu [$block getDefUnits]
  lassign $corner cx cy
  set reach [expr {round($notch_track_reach * $dbu)}]
  set shapes {}
  dict for {name spacing} $notch_track_spacing {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} {
      error "notch tracks: no layer or track grid $name"
    }
    set wide [expr {round($spacing * $dbu)}]
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    set narrow [$layer getSpacing]
    if {$wide - $narrow - $width <= 0} {
      error "notch tracks: no room for a strip on $name"
    }
    # along the layer's tracks, a is the coordinate across them and the notch edge parallel to
    # the tracks lies at edge_a; the edge across the tracks lies at edge_b, with the notch beyond
    # both
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set pattern [$grid getGridPatternY 0]
      set edge_a $cy
      set edge_b $cx
    } else {
      set pattern [$grid getGridPatternX 0]
      set edge_a $cx
      set edge_b $cy
    }
    lassign $pattern origin count step
    set lines {}
    set ends {}
    for {set index 0} {$index < $count} {incr index} {
      set a [expr {$origin + $index * $step}]
      if {$a + $half <= $edge_a && $a + $half > $edge_a - $wide} {
        # a track beside the parallel edge: covered from the wide spacing before the other edge
        lappend lines [list [expr {$a - $half}] [expr {$edge_b - $wide}] [expr {$a + $half}] [expr {$edge_b + $reach}]]
      } elseif {$a + $half > $edge_a && $a - $half < $edge_a + $reach} {
        # a track that meets the edge across the tracks: its line end stops at the strip
        lappend ends $a
      }
    }
    if {[llength $ends] > 0} {
      set low [expr {$edge_b - $wide + $narrow}]
      lappend lines [list [expr {[lindex $ends 0] - $half}] $low [expr {[lindex $ends end] + $half}] [expr {$low + $width}]]
    }
    foreach line $lines {
      lassign $line a0 b0 a1 b1
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set box [list $b0 $a0 $b1 $a1]
      } else {
        set box [list $a0 $b0 $a1 $b1]
      }
      # no shape may reach a port on the layer
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin [$bpin getBoxes] {
            if {[$pin getTechLayer] eq $layer && [lindex $box 0] < [$pin xMax] + $narrow
                && [lindex $box 2] > [$pin xMin] - $narrow && [lindex $box 1] < [$pin yMax] + $narrow
                && [lindex $box 3] > [$pin yMin] - $narrow} {
              error "notch tracks: $name shape $box reaches port [$bterm getName]"
            }
          }
        }
      }
      puts "notch tracks: $name [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]"
      lappend shapes [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  if {[llength $shapes] == 0} {
    error "notch tracks: the notch corner found no track to cover"
  }
  return $shapes
}

proc notch_track_obstructions_remove {shapes} {
  foreach shape $shapes {
    odb::dbObstruction_destroy $shape
  }
}

# the window at the notch corner that the global route keeps free: from the corner to the end of
# the vertical leg's rows (0.29 um to the left), to the top of the long leg's last full row (0.19 um
# down), and 0.3 um along each notch edge, less the notch. no cell stands in it
set notch_window {0.29 0.19 0.3}

# the detailed router stuck at the notch corner in four runs, with 2 to 4 violations within 0.3 um
# of it from about its 28th round on, on M2 to M5, with the narrow obstructions above or without
# them: the nets that run down the vertical leg's cell-free edge strip and along the cell-free
# strip under the notch all turn in the gcells at the corner, and the global route counts the
# window as free tracks. while the global router runs, the window is therefore obstructed on the
# signal layers from M2 to below the clock layers, which stay open for the clock root net. a
# first global route with it read no overflow in 2 min 34 s (1 min 34 s without it); an
# obstruction of the four gcells at the corner on M3 to M5, which hold the gate cluster's pins,
# read an overflow of 86 in 10 min 40 s and slowed the repairs after it severalfold. the caller
# removes the obstructions before the database is written
proc notch_corner_obstructions {signal_low clock_low} {
  global notch_window
  set block [ord::get_db_block]
  set corner [notch_corner]
  if {[llength $corner] == 0} {
    return {}
  }
  lassign $corner cx cy
  set dbu [$block getDefUnits]
  lassign [lmap value $notch_window {expr {round($value * $dbu)}}] left down beyond
  set window [list [list [expr {$cx - $left}] [expr {$cy - $down}] [expr {$cx + $beyond}] $cy] \
    [list [expr {$cx - $left}] $cy $cx [expr {$cy + $beyond}]]]
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach box $window {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
        error "notch window: [$inst getName] stands in it"
      }
    }
  }
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $signal_low] getRoutingLevel]
  set clock [[$tech findLayer $clock_low] getRoutingLevel]
  set shapes {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] < $clock} {
      foreach box $window {
        lappend shapes [odb::dbObstruction_create $block $layer {*}$box]
      }
    }
  }
  puts "notch corner: [llength $shapes] obstructions for the global route"
  return $shapes
}
