# ==============================================================================
# cts_pre.tcl : clock wire model, clock gates and macro clock pins
# ==============================================================================

# Clock nets are routed on M5, whose resistance is far below the
# platform's clock estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Synthesis leaves every clock gate at ICGx1, whose output took 560 ps
# into the root of the engine's 5,900-sink tree in a trial build. Every
# gate is made an ICGx4 in SLVT before the tree is built.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    incr resized
  }
}
puts "cts_pre: $resized clock gates resized to ICGx4_ASAP7_75t_SL"

# The tree builder would put every macro on a tree of its own, far from
# the registers' arrival. Their clock pins are taken off here and hung
# back by cts_schedule.tcl at the arrival that the skew schedule plans.
# Each pin's own net is kept as a property of the macro, so that the
# schedule can also be tried on a saved database.
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {clk wclk rclk} || $net eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst clock_root_$pin [$net getName]
    $iterm disconnect
    incr taken
  }
}
puts "cts_pre: $taken macro clock pins taken off the tree"
