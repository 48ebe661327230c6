# ==============================================================================
# cts_common.tcl : clock arrivals and tree taps for the tree hooks
# ==============================================================================

# Register arrivals as the constraints measure them
source /opt/signoff/sdc.tcl

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Rising arrival (ps) of clk_core at a pin at the slow corner, midway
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

proc is_trim {inst} {
  return [string match *_trim_* [$inst getName]]
}

proc is_tree_buffer {inst} {
  return [expr {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]] && ![is_trim $inst]}]
}

# Tree nets below a root, each with its driver's arrival and location. The
# trims of other pins are no taps.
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
    if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps {*}[tree_taps $output]
      }
    }
  }
  return $taps
}

# Net at the top of the buffered tree that holds a net
proc tree_root {net} {
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![is_tree_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# A point in the rows 4 um off the macro edge that holds the pin, so that
# cells added for the pin never land on the macro or its pin channel. A
# register's cells go on the register.
proc beside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] - x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - 4 * $::dbu}]
    } else {
      set x [expr {[$box xMax] + 4 * $::dbu}]
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc attach {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

