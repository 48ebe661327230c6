# ==============================================================================
# cts_schedule.tcl : macro clock pins and port registers on their taps
# ==============================================================================

# Sourced by cts_post.tcl after the tree is built, with the macro clock
# pins still off it. Hooks run inside a procedure, so the state that the
# procedures share is global.

# ------------------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------------------

# Planned offset of each macro clock pin (instance/pin, without escapes)
# against the mean register arrival of clk_core. A pin may have a row for
# each group of paths that it serves. Pins that the table leaves out are
# balanced (offset 0).
set ::schedule {}
set file [open $::env(TXNC_SKEW_PLAN)]
gets $file
while {[gets $file line] >= 0} {
  if {[string match #* $line] || ![string length [string trim $line]]} {
    continue
  }
  lassign [split $line ,] pin planned
  dict set ::schedule $pin $planned
}
close $file

# ------------------------------------------------------------------------------
# Movers
# ------------------------------------------------------------------------------

# A pin with a clock gate of its own goes back on the gate, and moves with
# it. The gate goes beside the pin, so that its output drives no long
# wire, and its input may go on any net of the main tree, because a shared
# gate arrives too late for an early pin. Every other pin stays off its net
# until its tap is chosen, so that it loads no root while the mean is
# taken, and moves within the tree of its own root: the main tree, or the
# tree below a shared gate.
set ::main_root [[$::block findBTerm clk_core] getNet]
set ::pins {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_root_$pin]
    if {$pin ni {clk wclk rclk} || $property eq "NULL"} {
      continue
    }
    set root [$::block findNet [$property getValue]]
    set planned 0
    set key "[string map {\\ {}} [$inst getName]]/$pin"
    if {[dict exists $::schedule $key]} {
      set planned [dict get $::schedule $key]
    }
    set mover $iterm
    set tree  [tree_root $root]
    set source [$root getFirstOutput]
    if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]
        && [llength [$root getITerms]] == 1} {
      set gate [$source getInst]
      $iterm connect $root
      place_at $gate [beside_pin $iterm]
      set mover [$gate findITerm CLK]
      set tree  $::main_root
    }
    dict set ::pins "[$inst getName]/$pin" [dict create iterm $iterm mover $mover \
      tree $tree planned $planned trims {} kind macro root $root]
  }
}

# A pin without a gate of its own gets a buffer beside it, which then moves
# in its place. The tap's wire then ends in a small load, as for a gate,
# and the macro pin's 25 fF never slows a tree net that also clocks
# registers. Its input stays open until the taps are known.
set ::drive_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach name [dict keys $::pins] {
  set iterm [dict get $::pins $name iterm]
  if {[dict get $::pins $name mover] ne $iterm} {
    continue
  }
  set base "[string map {/ _ . _ \\ {} [ {} ] {} $ {}} $name]_trim"
  set buffer [odb::dbInst_create $::block $::drive_cell "${base}_drive"]
  set net [odb::dbNet_create $::block "${base}_drive_clock"]
  $net setSigType CLOCK
  place_at $buffer [beside_pin $iterm]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set ::pins $name mover [$buffer findITerm A]
}
estimate_parasitics -placement

set ::mean [mean_clock_arrival clk_core slow]
puts [format "cts_schedule: mean register arrival of clk_core %.1f ps" $::mean]

# Registers on port paths must lie near the mean, since the port budgets
# count from it. Those that a port reaches at D or SI, or that drive a
# port, through buffers and inverters alone, and lie more than 30 ps off
# the mean, move within their own tree like the macro pins.
proc port_registers {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst   [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin    [[$iterm getMTerm] getName]
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          if {[regexp {^(SDF|DFF)} $master]} {
            if {!$input || $pin in {D SI}} {
              lappend found $inst
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set other [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
            if {$other ne "NULL"} {
              lappend next $other
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

set port_count 0
foreach inst [port_registers] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name "[$inst getName]/CLK"
  set arrival [pin_arrival $name]
  if {$arrival eq ""} {
    continue
  }
  incr port_count
  if {abs($arrival - $::mean) <= 30.0} {
    continue
  }
  # The register gets a drive buffer of its own, like a macro pin, so
  # that a far tap's wire ends in the buffer's input and the clock pin
  # sees a short wire. In run 006 the register's pin hung straight on a
  # tap 110 um away, and its routed slew reached 141 ps against 60 ps.
  set tree [tree_root [$clock_pin getNet]]
  set base "[string map {/ _ . _ \\ {} [ {} ] {} $ {}} $name]_trim"
  set buffer [odb::dbInst_create $::block $::drive_cell "${base}_drive"]
  set net [odb::dbNet_create $::block "${base}_drive_clock"]
  $net setSigType CLOCK
  place_at $buffer [beside_pin $clock_pin]
  $clock_pin disconnect
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  dict set ::pins $name [dict create iterm $clock_pin mover [$buffer findITerm A] tree $tree \
    planned 0 trims {} kind register]
  puts [format "cts_schedule: port register %s at %+.1f ps from the mean" $name [expr {$arrival - $::mean}]]
}
puts "cts_schedule: $port_count clk_core port registers"


# Taps of each tree, and the delay from the mover's input to the clock pin,
# through its gate or buffer
# A pin behind a clock gate may take a tap below any copy of that gate,
# since the copies share the gate's enable
set ::taps {}
proc add_taps {tree} {
  if {[dict exists $::taps $tree]} {
    return
  }
  set source [$tree getFirstOutput]
  if {$source eq "NULL" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
    dict set ::taps $tree [tree_taps $tree]
    return
  }
  set enable [[[$source getInst] findITerm ENA] getNet]
  set found {}
  foreach iterm [$enable getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      set output [[$gate findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set own 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set own 0
        }
      }
      if {!$own} {
        lappend found {*}[tree_taps $output]
      }
    }
  }
  dict set ::taps $tree $found
}
foreach name [dict keys $::pins] {
  add_taps [dict get $::pins $name tree]
}

# Each open buffer input goes on the nearest tap, a short wire on a net
# that the tree already drives, so that its lag can be measured
foreach name [dict keys $::pins] {
  set mover [dict get $::pins $name mover]
  if {[$mover getNet] ne "NULL"} {
    continue
  }
  lassign [$mover getAvgXY] - x y
  set nearest ""
  foreach tap [dict get $::taps [dict get $::pins $name tree]] {
    lassign $tap net time tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$time ne "" && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $mover connect $nearest
}
estimate_parasitics -placement

foreach name [dict keys $::pins] {
  set mover [dict get $::pins $name mover]
  set lag [expr {[pin_arrival $name] - [pin_arrival "[[$mover getInst] getName]/[[$mover getMTerm] getName]"]}]
  dict set ::pins $name lag $lag
  dict set ::pins $name target [expr {$::mean + [dict get $::pins $name planned]}]
}

# ------------------------------------------------------------------------------
# Tap buffers
# ------------------------------------------------------------------------------

# A pin whose tap lies further than 25 um away is fed through an SLVT
# BUFx12 beside the tap's driver, so that the long wire to the pin hangs on
# a buffer of its own and not on the tree net. In run 008 two trims hung
# straight on one leaf net of the root tree, 115 and 130 um away; that net
# also fed the engine gate, whose clock pin then saw 75 ps of slew at TT,
# and the registers below that gate were the latest of the block. The tap
# buffer adds about 15 ps, which the tap choice allows for.
set ::tap_cell  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set ::tap_reach 25.0
set ::tap_ps    15.0

proc pin_tap_distance {name tap} {
  lassign $tap net time tap_x tap_y
  lassign [[dict get $::pins $name mover] getAvgXY] - x y
  return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
}

# Net that feeds the pin's first trim or its mover from its tap: the tap
# net itself, or the output of the pin's tap buffer
proc feed_net {name} {
  set tap [dict get $::pins $name tap]
  lassign $tap net time tap_x tap_y
  set buffer ""
  if {[dict exists $::pins $name tap_buffer]} {
    set buffer [dict get $::pins $name tap_buffer]
  }
  if {[pin_tap_distance $name $tap] <= $::tap_reach} {
    if {$buffer ne ""} {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict unset ::pins $name tap_buffer
    }
    return $net
  }
  if {$buffer eq ""} {
    set base "[string map {/ _ . _ \\ {} [ {} ] {} $ {}} $name]_trim"
    set buffer [odb::dbInst_create $::block $::tap_cell "${base}_tap"]
    set output [odb::dbNet_create $::block "${base}_tap_clock"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    dict set ::pins $name tap_buffer $buffer
  }
  place_at $buffer [list [expr {int($tap_x)}] [expr {int($tap_y)}]]
  attach [$buffer findITerm A] $net
  return [[$buffer findITerm Y] getNet]
}

# The mover on a tap, through a tap buffer where the tap is far
proc hang_pin {name tap} {
  dict set ::pins $name tap $tap
  set trims [dict get $::pins $name trims]
  set feed [feed_net $name]
  if {[llength $trims]} {
    attach [[lindex $trims 0] findITerm A] $feed
  } else {
    attach [dict get $::pins $name mover] $feed
  }
}

# Tap buffer delay in a measured arrival, for the wire term
proc tap_extra {name tap} {
  return [expr {[pin_tap_distance $name $tap] > $::tap_reach ? $::tap_ps : 0.0}]
}

# ------------------------------------------------------------------------------
# Tap choice
# ------------------------------------------------------------------------------

# Tap whose predicted arrival at the mover lies nearest to, and not after,
# the latest arrival allowed, or else the earliest. The wire term per um is
# fitted after the first round.
set ::wire_ps_per_um 0.15
proc pick_tap {name latest} {
  set mover [dict get $::pins $name mover]
  lassign [$mover getAvgXY] - x y
  set best ""
  set best_time ""
  set earliest ""
  set earliest_time ""
  foreach tap [dict get $::taps [dict get $::pins $name tree]] {
    lassign $tap net time tap_x tap_y
    if {$time eq "" || ([dict exists $::pins $name tried] && $net in [dict get $::pins $name tried])} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    set wire $::wire_ps_per_um
    if {[dict exists $::pins $name wire]} {
      set wire [dict get $::pins $name wire]
    }
    set predicted [expr {$time + $wire * $distance + [dict get $::pins $name lag]}]
    if {$distance > $::tap_reach} {
      set predicted [expr {$predicted + $::tap_ps}]
    }
    if {[dict exists $::pins $name bias]} {
      set predicted [expr {$predicted + [dict get $::pins $name bias]}]
    }
    if {$earliest eq "" || $predicted < $earliest_time} {
      set earliest $tap
      set earliest_time $predicted
    }
    if {$predicted <= $latest && ($best eq "" || $predicted > $best_time)} {
      set best $tap
      set best_time $predicted
    }
  }
  if {$best eq ""} {
    set ::picked_prediction $earliest_time
    return $earliest
  }
  set ::picked_prediction $best_time
  return $best
}

proc measure_all {} {
  estimate_parasitics -placement
  foreach name [dict keys $::pins] {
    dict set ::pins $name built [pin_arrival $name]
  }
}

# Round 1: every mover on its predicted tap
foreach name [dict keys $::pins] {
  set tap [pick_tap $name [expr {[dict get $::pins $name target] + 2.0}]]
  hang_pin $name $tap
  dict set ::pins $name tried [list [lindex $tap 0]]
}
measure_all

# The wire term from the movers far from their tap
set fitted {}
foreach name [dict keys $::pins] {
  lassign [dict get $::pins $name tap] net time tap_x tap_y
  lassign [[dict get $::pins $name mover] getAvgXY] - x y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
  if {$distance > 20.0} {
    lappend fitted [expr {([dict get $::pins $name built] - $time - [dict get $::pins $name lag]
                           - [tap_extra $name [dict get $::pins $name tap]]) / $distance}]
  }
}
if {[llength $fitted]} {
  set ::wire_ps_per_um [expr {max(0.0, [tcl::mathop::+ {*}$fitted] / [llength $fitted])}]
}
puts [format "cts_schedule: wire term %.3f ps/um from %d movers" $::wire_ps_per_um [llength $fitted]]

# Rounds 2 to 8: a mover that came out late, or early by more than ten
# trims can make up, tries another tap, with a wire term of its own from
# its last tap. A move that leaves a pin late is undone unless the pin was
# later before, and an early pin is left for the trims. A tap
# once tried is not tried again, so that a pin whose move was undone looks
# further instead of going back and forth between two taps. The error of
# each move's prediction is kept as a bias of the pin, so that its next
# choice allows for what the wire term missed: a far tap's wire delay
# grows faster than its length, and its load slows the tap.

# A late pin costs more than any early one, because trims can only delay
set ::trim_ps 16.0
proc tap_cost {built target} {
  if {$built > $target + 5.0} {
    return [expr {1000.0 + $built - $target}]
  }
  return [expr {abs($target - $built)}]
}

proc tap_distance {name} {
  lassign [dict get $::pins $name tap] net time tap_x tap_y
  lassign [[dict get $::pins $name mover] getAvgXY] - x y
  return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
}
for {set round 2} {$round <= 8} {incr round} {
  set moved 0
  foreach name [dict keys $::pins] {
    set built  [dict get $::pins $name built]
    set target [dict get $::pins $name target]
    if {$built <= $target + 5.0 && $built >= $target - 10 * $::trim_ps} {
      continue
    }
    set distance [tap_distance $name]
    if {$distance > 10.0} {
      set time [lindex [dict get $::pins $name tap] 1]
      dict set ::pins $name wire [expr {max(0.0, ($built - $time - [dict get $::pins $name lag]
                                                  - [tap_extra $name [dict get $::pins $name tap]]) / $distance)}]
    }
    set latest [expr {$built > $target ? $target - 3.0 : $target + 2.0}]
    set tap [pick_tap $name $latest]
    if {$tap ne "" && [lindex $tap 0] ne [lindex [dict get $::pins $name tap] 0]} {
      dict set ::pins $name previous [list [dict get $::pins $name tap] $built]
      hang_pin $name $tap
      dict set ::pins $name tried [concat [dict get $::pins $name tried] [list [lindex $tap 0]]]
      dict set ::pins $name predicted $::picked_prediction
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  measure_all

  # A move that landed further from the target than before is undone
  set undone 0
  foreach name [dict keys $::pins] {
    if {![dict exists $::pins $name previous]} {
      continue
    }
    lassign [dict get $::pins $name previous] tap built
    dict unset ::pins $name previous
    set target [dict get $::pins $name target]
    set new_built [dict get $::pins $name built]
    set bias 0.0
    if {[dict exists $::pins $name bias]} {
      set bias [dict get $::pins $name bias]
    }
    set error [expr {$new_built - [dict get $::pins $name predicted]}]
    dict set ::pins $name bias [expr {max(-30.0, min(60.0, $bias + $error))}]
    puts [format "cts_schedule: round %d %s on %s, predicted %.1f, built %.1f, target %.1f" \
      $round $name [[lindex [dict get $::pins $name tap] 0] getName] \
      [dict get $::pins $name predicted] $new_built $target]
    if {[tap_cost $built $target] < [tap_cost [dict get $::pins $name built] $target]} {
      hang_pin $name $tap
      incr undone
    }
  }
  if {$undone} {
    measure_all
  }
  puts "cts_schedule: tap round $round, $moved movers moved, $undone undone"
}

# ------------------------------------------------------------------------------
# Trims
# ------------------------------------------------------------------------------

# Net names differ from cell names and hold no dot, because the netlist
# reader stops on a cell and a signal of one name, and the parasitics
# reader takes a dot for a hierarchy divider.
# Trims are SLVT BUFx2, the finest step at hand, chained beside the pin
# ahead of the mover, which they drive with a short wire. Each
# round sets every pin's count from the delay that one buffer adds, so
# that the counts settle in two or three rounds.
set ::delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
proc set_trims {name count} {
  set mover [dict get $::pins $name mover]
  foreach trim [dict get $::pins $name trims] {
    set output [[$trim findITerm Y] getNet]
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
  }
  set trims {}
  dict set ::pins $name trims {}
  set drive [feed_net $name]
  set base "[string map {/ _ . _ \\ {} [ {} ] {} $ {}} $name]_trim"
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::delay_cell "${base}_$i"]
    set net [odb::dbNet_create $::block "${base}_${i}_clock"]
    $net setSigType CLOCK
    place_at $buffer [beside_pin [dict get $::pins $name iterm]]
    [$buffer findITerm A] connect $drive
    [$buffer findITerm Y] connect $net
    set drive $net
    lappend trims $buffer
  }
  attach $mover $drive
  dict set ::pins $name trims $trims
}

for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach name [dict keys $::pins] {
    set count [llength [dict get $::pins $name trims]]
    set short [expr {[dict get $::pins $name target] - [dict get $::pins $name built]}]
    if {abs($short) <= 5.0 || ($short < 0 && $count == 0)} {
      continue
    }
    set wanted [expr {max(0, min(12, $count + int(round($short / $::trim_ps))))}]
    if {$wanted != $count} {
      dict set ::pins $name before [list [dict get $::pins $name built] $count]
      set_trims $name $wanted
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  measure_all

  # The delay of one trim, from the pins that changed in the first round
  set steps {}
  foreach name [dict keys $::pins] {
    if {[dict exists $::pins $name before]} {
      lassign [dict get $::pins $name before] built_before count_before
      set added [expr {[llength [dict get $::pins $name trims]] - $count_before}]
      set gain [expr {[dict get $::pins $name built] - $built_before}]
      dict unset ::pins $name before
      if {$added != 0 && $gain * $added > 0} {
        lappend steps [expr {double($gain) / $added}]
      }
    }
  }
  if {[llength $steps] && $round == 0} {
    set ::trim_ps [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
  puts [format "cts_schedule: trim round %d, %d pins changed, %.1f ps a trim" $round $changed $::trim_ps]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/skew_schedule.rpt w]
puts $report [format "%-64s %8s %8s %8s %6s" pin planned target built trims]
foreach name [lsort [dict keys $::pins]] {
  set built [dict get $::pins $name built]
  puts $report [format "%-64s %8.1f %8.1f %8.1f %6d" $name [dict get $::pins $name planned] \
    [dict get $::pins $name target] $built [llength [dict get $::pins $name trims]]]
  puts [format "cts_schedule: %-64s planned %6.1f built %+6.1f ps from the mean, %d trims" \
    $name [dict get $::pins $name planned] [expr {$built - $::mean}] \
    [llength [dict get $::pins $name trims]]]
}
puts $report [format "mean register arrival of clk_core at the slow corner %.1f ps" $::mean]
close $report
