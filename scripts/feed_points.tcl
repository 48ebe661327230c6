# ==============================================================================
# feed_points.tcl : M9 feed points of each rail, 50 um apart
# ==============================================================================

# Prints the [power] sources of the sign-off configuration for the database
# in TXNC_ODB. VDD is fed on the M9 straps nearest a 50 um grid that starts
# 12.5 um inside the core's south-west corner. VSS takes the same grid moved
# by 25 um in both directions, so that the bumps of the two rails alternate.

read_db $::env(TXNC_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set step  50.0

# Centres (um) of a net's M9 straps, west to east
proc straps {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Straps 50 um apart, from the one nearest x
proc every_step {centres x} {
  set first 0
  for {set i 0} {$i < [llength $centres]} {incr i} {
    if {abs([lindex $centres $i] - $x) < abs([lindex $centres $first] - $x) - 1e-6} {
      set first $i
    }
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  set stride [expr {int(round($::step / $pitch))}]
  set picked {}
  for {set i $first} {$i < [llength $centres]} {incr i $stride} {
    lappend picked [lindex $centres $i]
  }
  return $picked
}

set west   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]

foreach {net shift} {VDD 12.5 VSS 37.5} {
  set points {}
  foreach column [every_step [straps $net] [expr {$west + $shift}]] {
    for {set y [expr {$bottom + $shift}]} {$y < $top} {set y [expr {$y + $step}]} {
      lappend points [format {["M9", %.3f, %.3f]} $column $y]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
