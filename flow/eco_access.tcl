# ==============================================================================
# eco_access.tcl : pin access of new cells against the held wiring of an ECO
# ==============================================================================

# Sourced by flow/eco_apply.tcl (a functional ECO) and flow/eco.tcl (clock
# splits and hold buffers on the routed block), whose routes hold every
# untouched net as fixed wiring (flow/eco_route.tcl).
#
# The ECO route holds every untouched net as fixed wiring, so a new cell
# whose M1 pin lies under held M2 on every track that crosses it cannot be
# reached, and the router leaves a short there. A pin needs two free tracks,
# each free for four pitches either side, because with less the router
# found the pin but no way out of it (two shorts in each of the first
# routes). A cell without them is moved: a blockage over
# its site, and it is legalized again, every other cell locked. Cells that
# a failed route named beside its markers (TXNC_ECO_MOVE) are moved the
# same way first.
#
# The caller sets the globals block and ::eco_cells (name to instance of
# each new cell), calls access_prepare with its touched nets, then
# access_rounds with any cells to move first.

# Held M1 and M2 wires and via landings, from the wires of every untouched
# net. Run 016's first apply collected only the nets whose pins came near
# the new cells' first places; the cells then moved up to 39 rounds away
# from them, and three of them came to rest under held wires that had not
# been collected (lvs found the same 4 shorts as in run 015).
proc held_shapes {block touched} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set m1 [[ord::get_db_tech] findLayer M1]
  set shapes {}
  set m1_shapes {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set rule "NULL"
    set layer ""
    set last ""
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set rule [$decoder getRule]
        set last ""
        if {$op != $::odb::dbWireDecoder_PATH} {
          set last "junction"
        }
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $last ne "junction" && ($layer eq $m2 || $layer eq $m1)} {
          set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
          set half [expr {$width / 2}]
          lassign $last x1 y1
          lassign $point x2 y2
          set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
          if {$layer eq $m2} {
            lappend shapes $box
          } else {
            lappend m1_shapes $box
          }
        }
        set last $point
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set point [lrange [$decoder getPoint] 0 1]
        lassign $point x y
        foreach via_box [$via getBoxes] {
          set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          if {[$via_box getTechLayer] eq $m2} {
            lappend shapes $box
          } elseif {[$via_box getTechLayer] eq $m1} {
            lappend m1_shapes $box
          }
        }
        set last $point
      }
    }
  }

  # Patches (RECT in DEF: a box around a path's last point, mostly the
  # router's minimum-area extensions) are read from a DEF of the same
  # database, since the wire decoder's getRect takes reference arguments
  # that Tcl cannot pass. Run 016's first apply left them out, and three
  # new cells came to rest under M2 patches of base nets. Every RECT line
  # of the NETS section must parse, or the script stops.
  set def [file join $::env(RESULTS_DIR) 6_0_eco_held.def]
  write_def $def
  set channel [open $def r]
  set in_nets 0
  set net ""
  set rects 0
  set read 0
  set scale 0
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
        set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
      }
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    incr rects
    if {![regexp {^\s+(?:NEW|\+ ROUTED|\+ FIXED) (M\d+)(?: TAPER)? \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
          $line -> layer x y dx1 dy1 dx2 dy2]} {
      close $channel
      error "eco: cannot read the patch of net $net: $line"
    }
    incr read
    if {($layer ne "M1" && $layer ne "M2") || [dict exists $touched $net]} {
      continue
    }
    set box [lmap v [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] \
      {expr {round($v * $scale)}}]
    if {$layer eq "M2"} {
      lappend shapes $box
    } else {
      lappend m1_shapes $box
    }
  }
  close $channel
  file delete $def
  if {!$in_nets || $scale == 0 || $rects != $read} {
    error "eco: DEF of the held wiring not read: units [expr {$scale != 0}], $read of $rects patches"
  }
  puts "eco: $read patches read from the DEF of the held wiring"
  return [list $shapes $m1_shapes]
}

# Held shapes binned by 2 um, and the globals that the rounds read
proc access_prepare {block touched} {
  global m2 m2_width m2_spacing m2_tracks bin held_bins m1_bins reach along moves blockages
  set m2 [[ord::get_db_tech] findLayer M2]
  set m2_width [$m2 getWidth]
  set m2_spacing [$m2 getSpacing]
  set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set bin 2000

  set started [clock seconds]
  lassign [held_shapes $block $touched] held_shapes held_m1
  set held_bins {}
  set m1_bins {}
  foreach shape $held_m1 {
    lassign $shape x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend m1_bins $bx,$by $shape
      }
    }
  }
  foreach shape $held_shapes {
    lassign $shape x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend held_bins $bx,$by $shape
      }
    }
  }
  puts "eco: [llength $held_shapes] held M2 and [llength $held_m1] held M1 shapes, [expr {[clock seconds] - $started}] s"

  # Along the track the landing needs room to the next via up, four M2
  # pitches either side of the pin
  set reach [expr {$m2_width + 2 * $m2_spacing}]
  set along [expr {4 * ($m2_width + $m2_spacing)}]
  set moves 0
  set blockages {}
}

# A track over a pin is free when no held M2 shape comes within a landing
# and a spacing of the pin along it
proc pin_reachable {iterm held_bins tracks bin reach along} {
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - $along}]
  set x2 [expr {[$box xMax] + $along}]
  set free_tracks 0
  foreach track $tracks {
    if {$track < [$box yMin] || $track > [$box yMax]} {
      continue
    }
    set free 1
    set y1 [expr {$track - $reach / 2}]
    set y2 [expr {$track + $reach / 2}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && $free} {incr bx} {
      set key $bx,[expr {$track / $bin}]
      if {![dict exists $held_bins $key]} {
        continue
      }
      foreach shape [dict get $held_bins $key] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      incr free_tracks
    }
  }
  return [expr {$free_tracks >= 2}]
}

# Held M1 (pin stubs and via landings of base nets) over a new cell shorts
# its own metal, which neither the router nor its markers see because both
# are fixed. Release run 015's layout check found such shorts at four new
# cells.
proc m1_over {inst m1_bins bin spacing} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $spacing}]
  set y1 [expr {[$box yMin] - $spacing}]
  set x2 [expr {[$box xMax] + $spacing}]
  set y2 [expr {[$box yMax] + $spacing}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $m1_bins $bx,$by]} {
        continue
      }
      foreach shape [dict get $m1_bins $bx,$by] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# A master with M2 of its own (the scan flops) shorts any held M2 that
# crosses it, so such a cell needs its whole box free of held M2
proc has_m2 {master} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  return 0
}

proc blocked_cells {cells held_bins tracks bin reach along} {
  global m1_bins
  set m1_spacing [[[ord::get_db_tech] findLayer M1] getSpacing]
  set m2_spacing [[[ord::get_db_tech] findLayer M2] getSpacing]
  set blocked {}
  dict for {name inst} $cells {
    if {[m1_over $inst $m1_bins $bin $m1_spacing]} {
      lappend blocked $inst
      continue
    }
    if {[has_m2 [$inst getMaster]] && [m1_over $inst $held_bins $bin $m2_spacing]} {
      lappend blocked $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      if {![pin_reachable $iterm $held_bins $tracks $bin $reach $along]} {
        lappend blocked $inst
        break
      }
    }
  }
  return $blocked
}

# Each round blocks the sites just left, so a cell that the legalizer
# keeps putting under held wiring gets a new place each time; on run 015's
# inputs the last cell needed 39 rounds, and 89 once patches were held, hence
# the limit of 400 (about 3 s a round). The loop
# ends as soon as no cell is left, so a higher limit changes no result.
# The blockages stay until every pass has ended, so that a later pass puts
# no cell back on a site that an earlier one left.
proc access_rounds {named} {
  global block held_bins m2_tracks bin reach along moves blockages
  for {set round 1} {$round <= 400} {incr round} {
    set blocked [blocked_cells $::eco_cells $held_bins $m2_tracks $bin $reach $along]
    if {$round == 1} {
      set blocked [lsort -unique [concat $blocked $named]]
    }
    puts "eco: access round $round, [llength $blocked] new cells without free M2 over a pin"
    if {[llength $blocked] == 0} {
      break
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach inst $blocked {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $inst setPlacementStatus PLACED
      incr moves
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  if {[llength $blocked] > 0} {
    error "eco: [llength $blocked] new cells still have a pin under held M2: [lmap inst $blocked {$inst getName}]"
  }
}
