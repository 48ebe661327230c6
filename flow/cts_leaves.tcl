# ==============================================================================
# cts_leaves.tcl : tree buffers moved beside the registers that they clock
# ==============================================================================

# Sourced by cts_post.tcl after the tree is built. The tree builder leaves
# a buffer of a small gated tree at its branch point, which in run 006 lay
# up to 54 um from the 26 registers that it drove (the write_basis
# registers of u_capture), and the routed clock-pin slew there reached
# 111 ps against 60 ps. Each buffer whose loads are mostly registers and
# lie more than 30 um from it goes to the centre of its loads. Its input
# wire grows by about what its output wire loses, and is the only load of
# that wire's end, so the register pins see a short wire.

set ::leaf_block [ord::get_db_block]
set ::leaf_dbu   [$::leaf_block getDbUnitsPerMicron]

proc relocate_leaves {limit_um} {
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  foreach net [$::leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    set driver [$source getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match *_trim* [$driver getName]]} {
      continue
    }
    lassign [$source getAvgXY] - driver_x driver_y
    set loads 0
    set registers 0
    set sum_x 0.0
    set sum_y 0.0
    set far 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
      if {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::leaf_dbu)}]
      set far [expr {max($far, $distance)}]
    }
    if {$loads == 0 || 2 * $registers < $loads || $far <= $limit_um} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set new_far 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($::leaf_dbu)}]
        set new_far [expr {max($new_far, $distance)}]
      }
    }
    if {$new_far >= $far} {
      continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr {int($centre_x - [$master getWidth] / 2)}] \
      [expr {int($centre_y - [$master getHeight] / 2)}]
    $driver setPlacementStatus PLACED
    set worst_before [expr {max($worst_before, $far)}]
    set worst_after  [expr {max($worst_after, $new_far)}]
    incr moved
    puts [format "cts_leaves: %-40s %3d loads, farthest %5.1f um, now %5.1f um" \
      [$driver getName] $loads $far $new_far]
  }
  puts [format "cts_leaves: %d tree buffers moved; farthest load %.1f um before, %.1f um after" \
    $moved $worst_before $worst_after]
}

# A leaf net whose loads still spread further than the limit from their
# centre is split in two along its longer side, and each half gets a
# buffer of the driver's cell at its centre, fed from the driver's input.
# The halves are split again until each lies within the limit. In a trial
# on the run 006 tree this left the clk_fh registers along the west edge,
# 30 to a leaf over up to 78 um. Halves of fewer than eight loads were
# left whole up to run 008, where a leaf of six capture registers spread
# over 150 um and their clock slew reached 89 ps at TT.
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc spread_of {points centre} {
  lassign $centre centre_x centre_y
  set far 0.0
  foreach point $points {
    lassign $point - x y
    set far [expr {max($far, (abs($x - $centre_x) + abs($y - $centre_y)) / double($::leaf_dbu))}]
  }
  return $far
}

proc place_centre {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# A net whose loads lie on both sides of a macro is split at the macro
# whatever its spread, because its wire must go round the macro. In run 018
# a leaf of 30 registers spread only 26.5 um from its centre, but across
# the 17 um of a capture bank, and its routed wire came to 31 fF and 8.5
# kOhm against 6 fF and 2.8 kOhm on its neighbour. Its registers' clock
# arrived late enough to miss hold by 48 ps at FF.
set ::leaf_macros {}
foreach inst [$::leaf_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::leaf_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_cut {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set low_x  [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y  [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  foreach box $::leaf_macros {
    lassign $box x0 y0 x1 y1
    if {$low_x < $x0 && $high_x > $x1 && $low_y < $y1 && $high_y > $y0} {
      return [list 1 [expr {($x0 + $x1) / 2}]]
    }
    if {$low_y < $y0 && $high_y > $y1 && $low_x < $x1 && $high_x > $x0} {
      return [list 2 [expr {($y0 + $y1) / 2}]]
    }
  }
  return {}
}

set ::leaf_splits 0
set ::leaf_macro_splits 0
proc split_leaf {net limit_um} {
  set driver [[$net getFirstOutput] getInst]
  set points [load_points $net]
  if {[llength $points] < 2} {
    return
  }
  set cut [macro_cut $points]
  if {![llength $cut] && [spread_of $points [centre_of $points]] <= $limit_um} {
    return
  }
  if {[llength $cut]} {
    lassign $cut axis at
    set kept {}
    set moved {}
    foreach point $points {
      if {[lindex $point $axis] < $at} {
        lappend kept $point
      } else {
        lappend moved $point
      }
    }
    incr ::leaf_macro_splits
  } else {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set kept  [lrange $points 0 [expr {$half - 1}]]
    set moved [lrange $points $half end]
  }

  incr ::leaf_splits
  set buffer [odb::dbInst_create $::leaf_block [$driver getMaster] "[$driver getName]_split$::leaf_splits"]
  set output [odb::dbNet_create $::leaf_block "[$net getName]_split$::leaf_splits"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  place_centre $driver [centre_of $kept]
  place_centre $buffer [centre_of $moved]
  split_leaf $net $limit_um
  split_leaf $output $limit_um
}

proc split_leaves {limit_um} {
  set nets {}
  foreach net [$::leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match *_trim* [$driver getName]]
        || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set points [load_points $net]
    set registers 0
    foreach point $points {
      if {[regexp {^(SDF|DFF|ICG)} [[[[lindex $point 0] getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {[llength $points] && 2 * $registers >= [llength $points]} {
      lappend nets $net
    }
  }
  set before $::leaf_splits
  foreach net $nets {
    split_leaf $net $limit_um
  }
  puts [format "cts_leaves: %d leaf buffers added by splits, %d of them at a macro" \
    [expr {$::leaf_splits - $before}] $::leaf_macro_splits]
}

# A register that the tree builder hung on an upper net, among the leaf
# buffers, sees that net's long wire. In run 008 a clk_smp synchronizer
# register sat on a level-1 net that spanned 226 um, and its clock slew
# was the block's worst (100.4 ps at TT against 60 ps). Registers of such
# a net that lie further than the limit from its driver go on a buffer of
# the driver's cell at their centre, fed from the same net, so that they
# sit one level down like the leaves beside them. Clock gates are left to
# cts_gates.tcl.
proc is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

proc hang_far_registers {limit_um} {
  set added 0
  set nets {}
  foreach net [$::leaf_block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set source [$net getFirstOutput]
    set driver [$source getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match *_trim* [$driver getName]]} {
      continue
    }
    set points [load_points $net]
    set registers {}
    foreach point $points {
      if {[is_register [lindex $point 0]]} {
        lappend registers $point
      }
    }
    if {![llength $registers] || 2 * [llength $registers] >= [llength $points]} {
      continue
    }
    lassign [$source getAvgXY] - driver_x driver_y
    set far {}
    foreach point $registers {
      lassign $point - x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::leaf_dbu) > $limit_um} {
        lappend far $point
      }
    }
    if {![llength $far]} {
      continue
    }
    incr ::leaf_splits
    set buffer [odb::dbInst_create $::leaf_block [$driver getMaster] "[$driver getName]_far$::leaf_splits"]
    set output [odb::dbNet_create $::leaf_block "[$net getName]_far$::leaf_splits"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    place_centre $buffer [centre_of $far]
    split_leaf $output $limit_um
    incr added
    puts [format "cts_leaves: %d registers of %s hung on a buffer of their own" \
      [llength $far] [$net getName]]
  }
  puts "cts_leaves: $added buffers added for registers on upper nets"
}

# Each split hangs one more buffer and wire on the net that feeds the
# leaf, which the tree builder never sized for. In run 018 the level-1 net
# of clk_fh fed 19 leaf buffers, 9 of them from splits, over 125 um, and
# its routed slew reached 459 ps against 320. A feeding net whose loads are
# buffers, a third or more of them from splits, and whose loads spread
# further than the limit from their centre is split the same way, so that
# each half has a driver of its own at the same depth.
proc split_feeders {limit_um} {
  set nets {}
  foreach net [$::leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match *_trim* [$driver getName]]
        || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set points [load_points $net]
    set buffers 0
    set splits 0
    foreach point $points {
      set inst [[lindex $point 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        incr buffers
        if {[string match *_split* [$inst getName]]} {
          incr splits
        }
      }
    }
    if {[llength $points] < 4 || 2 * $buffers < [llength $points] || 3 * $splits < [llength $points]} {
      continue
    }
    if {[spread_of $points [centre_of $points]] > $limit_um} {
      lappend nets $net
    }
  }
  set before $::leaf_splits
  foreach net $nets {
    puts [format "cts_leaves: feeding net %s, %d loads, spread %.1f um" [$net getName] \
      [llength [load_points $net]] [spread_of [load_points $net] [centre_of [load_points $net]]]]
    split_leaf $net $limit_um
  }
  puts [format "cts_leaves: %d feeding nets split, %d buffers added" [llength $nets] \
    [expr {$::leaf_splits - $before}]]
}

relocate_leaves 30.0
split_leaves 30.0
hang_far_registers 30.0
split_feeders 50.0
