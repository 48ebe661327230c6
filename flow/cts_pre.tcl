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

# ------------------------------------------------------------------------------
# Clone the large and the spread clock gates
# ------------------------------------------------------------------------------

# The engine gate clocks about 5,900 registers over the whole engine, and
# the capture gate 200 registers beside banks at both ends of the die. A
# gated tree that wide added five levels below its gate (run 007: latest
# register 419.5 ps, and 389 ps for the capture registers in a trial of
# this tree). The loads of such a gate are halved along the longer side of
# their box until each part holds at most 300 loads within 50 um (200 since
# run 008, below), and each
# part gets a copy of the gate at its centre, with the gate's own enable
# and test enable. Copies that size arrive early enough that trims can
# even them out; with 450 loads and 60 um, two copies came out 22 and 24 ps
# late, which no trim can mend.
#
# In run 008 two rules left long wires. Parts of fewer than 16 loads were
# not split, and one capture copy clocked two groups of six registers
# 150 um apart (89 ps of clock slew at TT against 60 ps). And the part of
# the engine gate that kept the gate itself had registers on both sides of
# a basis bank, so its centre, its gate and its leaf buffers landed on the
# bank's far edge, 25 to 35 um from their registers; that part held the
# latest registers of the block (360.4 ps). Now a part of any size is
# split while it spans more than 50 um, and a part with loads on both sides
# of a macro is parted at the macro. Parting at the macros left parts of up
# to 254 loads under the old limit of 300, and two of them came out 30 ps
# late in a trial, so a part now holds at most 200 loads.
proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_loads {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set across [macro_across $xs $ys]
  if {[llength $loads] < 2 ||
      ([llength $loads] <= 200 && $width <= 50.0 && $height <= 50.0 && $across eq "")} {
    return [list $loads]
  }
  # Loads on both sides of a macro are parted at the macro
  if {$across ne ""} {
    lassign $across axis middle
    set low {}
    set high {}
    foreach iterm $loads {
      if {[lindex [$iterm getAvgXY] $axis] < $middle} {
        lappend low $iterm
      } else {
        lappend high $iterm
      }
    }
    return [concat [split_loads $low] [split_loads $high]]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [split_loads [lrange $sorted $cut end]]]
}

# Macro boxes, each with a 2 um halo
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * [$block getDbUnitsPerMicron]}]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Axis (1 for x, 2 for y) and cut line of a macro that stands between the
# loads, with loads beyond both its edges on that axis and its box across
# theirs on the other, or empty. The tree builder centres a gated tree on
# its loads' box and moves any buffer off a macro to the macro's edge.
proc macro_across {xs ys} {
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 > $x0 && $mx1 < $x1 && $my1 > $y0 && $my0 < $y1} {
      return [list 1 [expr {($mx0 + $mx1) / 2}]]
    }
    if {$my0 > $y0 && $my1 < $y1 && $mx1 > $x0 && $mx0 < $x1} {
      return [list 2 [expr {($my0 + $my1) / 2}]]
    }
  }
  return ""
}

proc load_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]]
}

set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [gate_loads $output]
  if {![llength $loads]} {
    continue
  }
  set groups [split_loads $loads]
  if {[llength $groups] == 1} {
    continue
  }
  set base [string map {/ _ . _ \\ {} [ {} ] {} $ {}} [$gate getName]]
  for {set part 0} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $strong_gate "${base}_clone$part"]
      set net [odb::dbNet_create $block "${base}_clone${part}_clock"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [load_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  incr cloned
  puts "cts_pre: [$gate getName] with [llength $loads] loads split into [llength $groups] gates"
}
puts "cts_pre: $cloned clock gates cloned"
global_connect

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------

# Every clock root and every gate output is named, so that the tree builder
# puts the gates on a tree of their own at the top of the root tree, and
# does not delay the free registers to match the gated trees. cts_gates.tcl
# then evens out the gates against the free registers.
set clock_nets {}
foreach port {clk_core clk_smp clk_fh clk_apb} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [gate_loads $output]]} {
      lappend clock_nets $output
    }
  }
}
set clock_names {}
foreach net [lsort -unique $clock_nets] {
  lappend clock_names [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_names { }]]
puts "cts_pre: trees on [llength $clock_names] clock nets"
