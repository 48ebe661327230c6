# ==============================================================================
# cts_post.tcl : macro clocks at their planned arrival, then timing repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again first
set ::clock_tree_built 1
read_sdc $::env(TXNC_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------------------

# Planned offset of each macro clock pin against the mean register arrival
# of clk_core. Pins that the table leaves out are balanced (offset 0).
set schedule {}
set file [open $::env(TXNC_SKEW_SCHEDULE)]
gets $file
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line ,] master pin planned
  dict set schedule $master/$pin $planned
}
close $file

# Rising arrival (ps) of clk_core at a clock pin at the slow corner, midway
# between early and late, as the mean of the registers is taken
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk_core slow]} {
    return ""
  }
  return [expr {[dict get $found clk_core slow] * 1e12}]
}

# Tree nets below a root, each with its driver's arrival and location
proc tree_taps {net} {
  set source [$net getFirstOutput]
  if {$source ne "NULL"} {
    set driver "[[$source getInst] getName]/[[$source getMTerm] getName]"
    lassign [$source getAvgXY] - x y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set driver [$bterm getName]
    lassign [$bterm getFirstPinLocation] - x y
  }
  set taps [list [list $net [pin_arrival $driver] $x $y]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # The trims of pins moved earlier are no taps of the tree
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]
        && ![string match *_trim_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps {*}[tree_taps $output]
      }
    }
  }
  return $taps
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A point in the rows 4 um off the macro edge that holds the pin, so that
# cells added for the pin never land on the macro or its pin channel
proc beside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] - x y
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 4 * $dbu}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/skew_schedule.rpt w]
puts $report [format "%-48s %8s %8s %8s" pin planned target built]

# Every pin goes back on its own net first, so that the loads of each gate
# are known before any of them moves
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  $iterm connect $root
}
set main_taps [tree_taps [[$block findBTerm clk_core] getNet]]

# The mean is taken with every macro pin loading its net
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]

foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name   "[$inst getName]/[[$iterm getMTerm] getName]"
  set planned 0
  if {[dict exists $schedule $master/[[$iterm getMTerm] getName]]} {
    set planned [dict get $schedule $master/[[$iterm getMTerm] getName]]
  }
  set target [expr {$mean + $planned}]

  # A pin behind a clock gate moves within the tree below the gate, unless
  # it has an offset and a gate of its own: that gate then moves with its
  # input, on any net of the main tree, because a shared gate arrives too
  # late for an early pin. A pin without a gate moves on the main tree.
  set mover $iterm
  set taps  $main_taps
  set lag   0.0
  set source [$root getFirstOutput]
  if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    set gate [$source getInst]
    if {$planned != 0 && [llength [$root getITerms]] == 2} {
      # The gate goes beside the pin, so that its weak output drives no
      # long wire. Legalization moves it to the nearest free site.
      lassign [beside_pin $iterm] pin_x pin_y
      $gate setLocation $pin_x $pin_y
      $gate setPlacementStatus PLACED
      estimate_parasitics -placement
      set mover [$gate findITerm CLK]
      set lag   [expr {[pin_arrival $name] - [pin_arrival "[$gate getName]/CLK"]}]
    } else {
      set taps  [tree_taps $root]
    }
  }

  # Taps ranked by their arrival plus the wire to the mover, about 0.5 ps/um
  # on M5, plus the gate's own delay. The three best are tried, and the one
  # that lands nearest the target without passing it by more than 7.5 ps is
  # kept.
  lassign [$mover getAvgXY] - x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    if {$time eq ""} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set predicted [expr {$time + 0.5 * $distance + $lag}]
    set penalty [expr {$predicted > $target ? 3 * ($predicted - $target) : $target - $predicted}]
    lappend ranked [list $penalty $net]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    set net [lindex $candidate 1]
    $mover disconnect
    $mover connect $net
    estimate_parasitics -placement
    set time [pin_arrival $name]
    set miss [expr {$time > $target + 7.5 ? 3 * ($time - $target) : abs($target - $time)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
    if {$best_miss < 5.0} {
      break
    }
  }
  $mover disconnect
  $mover connect $best
  estimate_parasitics -placement
  set built [pin_arrival $name]

  # Trim with buffers ahead of the mover while the arrival is short of plan
  set added 0
  set trim_name "[$inst getName]_[[$iterm getMTerm] getName]_trim"
  while {$built < $target - 7.5 && $added < 8} {
    set buffer [odb::dbInst_create $block $delay_cell "${trim_name}_$added"]
    set trimmed [odb::dbNet_create $block "${trim_name}_$added"]
    $trimmed setSigType CLOCK
    lassign [beside_pin $iterm] trim_x trim_y
    $buffer setLocation $trim_x $trim_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$mover getNet]
    $mover disconnect
    $mover connect $trimmed
    [$buffer findITerm Y] connect $trimmed
    incr added
    estimate_parasitics -placement
    set built [pin_arrival $name]
  }
  puts $report [format "%-48s %8.1f %8.1f %8.1f" $name $planned $target $built]
  puts [format "cts_post: %-48s planned %6.1f built %6.1f ps from the mean, %d trim buffers, moved %s" \
    $name $planned [expr {$built - $mean}] $added [[$mover getMTerm] getName]]
}
puts $report [format "mean register arrival of clk_core at the slow corner %.1f ps" $mean]
close $report

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

global_connect
detailed_placement
estimate_parasitics -placement

# TXNC_REPAIR names what the repair may fix: "setup hold" for every run that
# is meant to close, "hold" alone for a trial pass far from closure
if {"setup" in $::env(TXNC_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect
