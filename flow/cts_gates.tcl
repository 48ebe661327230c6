# ==============================================================================
# cts_gates.tcl : clock gates evened out against the free registers
# ==============================================================================

# Sourced by cts_post.tcl after cts_leaves.tcl. The tree builder puts the
# gates on a small tree of their own at the top of the root tree, so each
# gated tree starts early, but the gated registers still land up to 40 ps
# either side of the free registers. Each gate whose registers lie more
# than 8 ps off the mean of the free registers moves its clock pin to a
# tree net within 40 um, the net whose arrival best brings its registers
# onto that mean. A gate still early after that gets SLVT BUFx2 trims
# ahead of its clock pin. A first trial that let gates take far taps
# loaded the upper tree nets with long wires and slowed every free
# register by 17 to 35 ps.

set ::main_root [[$::block findBTerm clk_core] getNet]
set ::gate_reach 40.0

# Register clock pins below a net, through tree buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|CKBUF)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Gates and their registers
# ------------------------------------------------------------------------------

set ::gates {}
set ::gated_pins {}
foreach inst [$::block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers [registers_below $output]
  if {![llength $registers]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] - x y
  dict set ::gates [$inst getName] [dict create pin $clock_pin x $x y $y \
    registers $registers tried [list [$clock_pin getNet]] trims {}]
  foreach pin $registers {
    dict set ::gated_pins $pin 1
  }
}

# Mean arrival (ps) of the free registers and of each gate's registers, and
# the arrival at each gate's clock pin
proc measure_gates {} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set arrival {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrival $name [expr {[dict get $corners slow] * 1e12}]
  }
  set free_sum 0.0
  set free_count 0
  dict for {name time} $arrival {
    if {![dict exists $::gated_pins $name]} {
      set free_sum [expr {$free_sum + $time}]
      incr free_count
    }
  }
  set ::free_mean [expr {$free_sum / $free_count}]
  dict for {gate info} $::gates {
    set sum 0.0
    set count 0
    foreach pin [dict get $info registers] {
      if {[dict exists $arrival $pin]} {
        set sum [expr {$sum + [dict get $arrival $pin]}]
        incr count
      }
    }
    dict set ::gates $gate mean [expr {$sum / $count}]
    dict set ::gates $gate input [pin_arrival "$gate/CLK"]
  }
}

mean_clock_arrival clk_core slow
set ::gate_taps [tree_taps $::main_root]
measure_gates
puts [format "cts_gates: %d gates, %d gated registers, free registers at %.1f ps" \
  [dict size $::gates] [dict size $::gated_pins] $::free_mean]
dict for {gate info} $::gates {
  puts [format "cts_gates: %-48s %5d registers at %+6.1f ps, clock pin at %6.1f ps" \
    $gate [llength [dict get $info registers]] [expr {[dict get $info mean] - $::free_mean}] \
    [dict get $info input]]
}

# ------------------------------------------------------------------------------
# Tap choice
# ------------------------------------------------------------------------------

# The registers' mean is predicted as the tap's arrival, a wire term for
# the distance from the tap's driver to the gate, and the gate's own lag
# from its clock pin to its registers. A tap once tried is not tried again.
# No move may leave a gate late, because only an early gate can be trimmed.
set wire_ps_per_um 0.3
for {set round 1} {$round <= 6} {incr round} {
  set moved 0
  dict for {gate info} $::gates {
    set error [expr {[dict get $info mean] - $::free_mean}]
    if {abs($error) <= 8.0} {
      continue
    }
    set lag [expr {[dict get $info mean] - [dict get $info input]}]
    set best ""
    foreach tap $::gate_taps {
      lassign $tap net time tap_x tap_y
      set distance [expr {(abs($tap_x - [dict get $info x]) + abs($tap_y - [dict get $info y])) / double($::dbu)}]
      if {$time eq "" || $distance > $::gate_reach || $net in [dict get $info tried]} {
        continue
      }
      set predicted [expr {$time + $wire_ps_per_um * $distance + $lag}]
      if {$predicted > $::free_mean + 6.0} {
        continue
      }
      if {$best eq "" || abs($predicted - $::free_mean) < abs($best_time - $::free_mean)} {
        set best $net
        set best_time $predicted
      }
    }
    if {$best eq "" || abs($best_time - $::free_mean) >= abs($error) - 3.0} {
      continue
    }
    set pin [dict get $info pin]
    dict set ::gates $gate previous [list [$pin getNet] [dict get $info mean] [dict get $info input]]
    attach $pin $best
    dict lappend ::gates $gate tried $best
    dict set ::gates $gate predicted $best_time
    incr moved
  }
  if {!$moved} {
    break
  }
  measure_gates

  # A move that left a gate further from the free registers is undone
  set undone 0
  dict for {gate info} $::gates {
    if {![dict exists $info previous]} {
      continue
    }
    lassign [dict get $info previous] net before input
    dict unset ::gates $gate previous
    puts [format "cts_gates: round %d %s on %s, predicted %+.1f, built %+.1f, was %+.1f ps" \
      $round $gate [[[dict get $info pin] getNet] getName] \
      [expr {[dict get $info predicted] - $::free_mean}] \
      [expr {[dict get $info mean] - $::free_mean}] [expr {$before - $::free_mean}]]
    set after [expr {[dict get $info mean] - $::free_mean}]
    if {$after > 8.0 || abs($before - $::free_mean) < abs($after)} {
      attach [dict get $info pin] $net
      dict set ::gates $gate mean $before
      dict set ::gates $gate input $input
      incr undone
    }
  }
  puts [format "cts_gates: round %d, %d gates moved, %d undone, free registers at %.1f ps" \
    $round $moved $undone $::free_mean]
}

# ------------------------------------------------------------------------------
# Trims
# ------------------------------------------------------------------------------

# A chain of BUFx2 beside the gate, fed from the gate's tap
set ::trim_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::gate_trim_ps 16.0
proc set_gate_trims {gate count} {
  set pin [dict get $::gates $gate pin]
  set trims [dict get $::gates $gate trims]
  set drive [$pin getNet]
  if {[llength $trims]} {
    set drive [[[lindex $trims 0] findITerm A] getNet]
  }
  foreach trim $trims {
    set output [[$trim findITerm Y] getNet]
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
  }
  set trims {}
  set base "[string map {/ _ . _ \\ {} [ {} ] {} $ {}} $gate]_trim"
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $::block $::trim_cell "${base}_$i"]
    set net [odb::dbNet_create $::block "${base}_${i}_clock"]
    $net setSigType CLOCK
    place_at $buffer [list [expr {int([dict get $::gates $gate x])}] [expr {int([dict get $::gates $gate y])}]]
    [$buffer findITerm A] connect $drive
    [$buffer findITerm Y] connect $net
    set drive $net
    lappend trims $buffer
  }
  attach $pin $drive
  dict set ::gates $gate trims $trims
}

for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {gate info} $::gates {
    set count [llength [dict get $info trims]]
    set short [expr {$::free_mean - [dict get $info mean]}]
    if {abs($short) <= 8.0 || ($short < 0 && $count == 0)} {
      continue
    }
    set wanted [expr {max(0, min(6, $count + int(round($short / $::gate_trim_ps))))}]
    if {$wanted != $count} {
      set_gate_trims $gate $wanted
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  measure_gates
  puts [format "cts_gates: trim round %d, %d gates changed, free registers at %.1f ps" \
    $round $changed $::free_mean]
}

# ------------------------------------------------------------------------------
# Empty leaves
# ------------------------------------------------------------------------------

# A tree buffer that held only gates that moved now drives nothing, and goes
set removed 1
set removed_total 0
while {$removed} {
  set removed 0
  foreach inst [$::block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK" || $output eq "NULL"
        || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]
        || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  incr removed_total $removed
}
measure_gates
puts [format "cts_gates: %d empty tree buffers removed, free registers at %.1f ps" $removed_total $::free_mean]
dict for {gate info} $::gates {
  puts [format "cts_gates: %-48s %5d registers at %+6.1f ps, %d trims" \
    $gate [llength [dict get $info registers]] [expr {[dict get $info mean] - $::free_mean}] \
    [llength [dict get $info trims]]]
}
