# ==============================================================================
# eco_apply.tcl : functional ECO added to the routed base
# ==============================================================================

# Run by 'make eco' in the ECO's own results folder. The base's routed
# database is 6_0_base.odb there. The generated script (TXNC_ECO_SCRIPT)
# adds cells and reconnects pins through the procedures below, which stop
# on any base object that they cannot find. No base cell is moved, resized
# or removed. Writes 6_0_eco_placed.odb, the touched nets in 6_0_eco_nets.txt
# and a summary in the reports folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]

set ::eco_nets     {}
set ::eco_cells    {}
set ::eco_flops    {}
set ::eco_taps     {}
set ::eco_base     {}
set ::eco_count    0

proc pin_nets {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $pins
}

foreach inst [$block getInsts] {
  dict set ::eco_base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [pin_nets $block]

# ------------------------------------------------------------------------------
# Procedures of the generated script
# ------------------------------------------------------------------------------

proc eco_odb_name {path} {
  return [string map {[ \\[ ] \\]} $path]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  dict set ::eco_nets $name [odb::dbNet_create $block $name]
}

proc eco_find_net {name} {
  if {![dict exists $::eco_nets $name]} {
    error "eco: net $name was not created"
  }
  return [dict get $::eco_nets $name]
}

proc eco_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: port $port not found in the base"
  }
  return [$bterm getNet]
}

proc eco_register_net {path} {
  set inst [[ord::get_db_block] findInst [eco_odb_name $path]]
  if {$inst eq "NULL"} {
    error "eco: register $path not found in the base"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $path drives no net"
  }
  return $net
}

proc eco_constant {value} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set name "eco_tie[incr ::eco_count]"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  dict set ::eco_cells $name $inst
  dict set ::eco_nets "${name}_net" $net
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: master $name not found"
  }
  return $master
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  if {![dict exists $::eco_nets [$net getName]] && [$iterm isInputSignal]} {
    lappend ::eco_taps [list $iterm $net]
  }
}

proc eco_cell {master name source connections} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists in the base"
  }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  dict set ::eco_cells $name $inst
}

# A new register is a scan flop unless it is a synchronizer stage. Its
# clock and scan input are connected once it is placed.
proc eco_register {master path scan data output siblings} {
  set block [ord::get_db_block]
  set name [eco_odb_name $path]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: register $path exists in the base"
  }
  if {$scan} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
      error "eco: register $path of $master has no scan twin"
    }
    set master SDFHx${drive}_ASAP7_75t_${flavor}
  }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  eco_connect $inst D $data
  eco_connect $inst QN [eco_find_net $output]
  dict set ::eco_cells $name $inst
  dict set ::eco_flops $name [list $inst $scan $siblings]
}

# A gate ahead of a base register's D pin, its old net on A
proc eco_gate_ahead {master path cone} {
  set block [ord::get_db_block]
  set register [$block findInst [eco_odb_name $path]]
  if {$register eq "NULL"} {
    error "eco: register $path not found in the base"
  }
  set pin [$register findITerm D]
  set old [$pin getNet]
  set name "[file dirname $path]/eco_ahead[incr ::eco_count]"
  set gate [odb::dbInst_create $block [eco_master ${master}_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  dict set ::eco_nets "${name}_net" $net
  $pin disconnect
  eco_connect $gate A $old
  eco_connect $gate B $cone
  eco_connect $gate Y $net
  eco_connect $register D $net
  dict set ::eco_cells $name $gate
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

source $::env(TXNC_ECO_SCRIPT)
puts "eco: [dict size $::eco_cells] cells created, [dict size $::eco_flops] of them registers"

# The base keeps its module hierarchy as module instances, and OpenSTA
# resolves a name such as u_apb/x through them. A new cell whose name
# starts with an instance path that the base lacks (u_clip_events, a new
# instance of txnc_event_sync) is not found by OpenSTA's SPEF reader, which
# then drops its pins' parasitics (STA-1650 in run 015's flow sessions).
# Each missing level gets an empty module shell (module txnc_eco$txnc.PATH)
# and its instance. The cells stay in the top module, like the ECO's cells
# under base instances, so no module port is needed and the flat netlist is
# unchanged.
proc eco_module_path {path} {
  set block [ord::get_db_block]
  set parent [$block getTopModule]
  set prefix {}
  foreach level [split $path /] {
    set prefix [expr {$prefix eq {} ? $level : "$prefix/$level"}]
    set modinst [$parent findModInst $level]
    if {$modinst eq "NULL"} {
      set module [odb::dbModule_create $block "txnc_eco\$txnc.[string map {/ .} $prefix]"]
      if {$module eq "NULL"} {
        error "eco: module shell for $prefix not created"
      }
      set modinst [odb::dbModInst_create $parent $module $level]
      puts "eco: module instance $prefix created"
      incr ::eco_shells
    }
    set parent [$modinst getMaster]
  }
}
set ::eco_shells 0
foreach name [lsort [dict keys $::eco_cells]] {
  set path [file dirname [string map {\\ {}} $name]]
  if {$path ne "."} {
    eco_module_path $path
  }
}
puts "eco: $::eco_shells module instances created for new instance paths"

# ------------------------------------------------------------------------------
# Placement targets
# ------------------------------------------------------------------------------

# A new register goes beside its sibling bit, whose clock leaf it takes.
# Each new logic cell goes to the mean of the pins that it connects to, over
# a few rounds so that chains of new cells settle. Nets of more than 24
# pins, such as clocks, resets and scan_en, pull nothing.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getCoreArea]
set target {}
dict for {name inst} $::eco_cells {
  dict set target $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
dict for {name flop} $::eco_flops {
  set sibling [$block findInst [eco_odb_name [lindex [lindex $flop 2] 0]]]
  if {$sibling eq "NULL"} {
    error "eco: sibling of $name not found in the base"
  }
  dict set target $name [inst_center $sibling]
}
for {set round 0} {$round < 12} {incr round} {
  dict for {name inst} $::eco_cells {
    if {[dict exists $::eco_flops $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $target [$peer getName]]} {
          lassign [dict get $target [$peer getName]] x y
        } else {
          lassign [inst_center $peer] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Nearest copy of each base signal
# ------------------------------------------------------------------------------

# A base net that a new input reads may be buffered across the die. The
# input takes the copy whose pins lie nearest its target, so that only a
# small branch net is touched.
proc signal_copies {net depth} {
  set copies [list $net]
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $::eco_cells [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend copies {*}[signal_copies [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $copies
}

proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    if {[dict exists $::eco_cells [[$iterm getInst] getName]]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance [net_distance $net $x $y]
  foreach copy [lrange [signal_copies $net 8] 1 end] {
    set distance [net_distance $copy $x $y]
    if {$distance >= 0 && ($best_distance < 0 || $distance < $best_distance)} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

set retapped 0
foreach tap $::eco_taps {
  lassign $tap iterm net
  lassign [dict get $target [[$iterm getInst] getName]] x y
  set best [nearest_copy $net $x $y]
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr retapped
  }
}
puts "eco: $retapped inputs moved to a nearer copy of their signal"

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------

# Macro clock pins and port registers have scheduled offsets, and gates
# change the function, so a leaf net that reaches either is refused
set scheduled {}
set plan [open $::env(TXNC_SKEW_PLAN)]
while {[gets $plan line] >= 0} {
  if {[regexp {^([^#,][^,]*),} $line -> pin] && $pin ne "pin"} {
    dict set scheduled $pin 1
  }
}
close $plan

proc is_port_register {inst} {
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc clock_leaf_usable {net} {
  global scheduled
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "no driver"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    return "driven by clock gate [[$driver getInst] getName]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $scheduled $pin] || [[$inst getMaster] isBlock]} {
      return "reaches scheduled pin $pin"
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_port_register $inst]} {
      return "reaches port register [$inst getName]"
    }
  }
  # Up the tree to the port: buffers and inverters only
  set current $driver
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [$current getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "behind clock gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "driver $master is no buffer"
    }
    set up [$input getNet]
    if {[llength [$up getBTerms]] > 0} {
      return ""
    }
    set current [$up getFirstOutput]
    if {$current eq "NULL"} {
      return "tree without a driver"
    }
  }
  return "tree deeper than 40"
}

set clock_report {}
dict for {name flop} $::eco_flops {
  lassign $flop inst scan siblings
  lassign [dict get $target $name] x y
  set candidates {}
  foreach sibling $siblings {
    set other [$block findInst [eco_odb_name $sibling]]
    if {$other eq "NULL"} {
      error "eco: sibling $sibling of $name not found in the base"
    }
    lassign [inst_center $other] sx sy
    lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y)}] $other]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set net [[$other findITerm CLK] getNet]
    set reason [clock_leaf_usable $net]
    if {$reason eq ""} {
      set chosen $net
      break
    }
    puts "eco: $name refuses [$net getName] of [$other getName]: $reason"
  }
  if {$chosen eq ""} {
    error "eco: no usable clock leaf for $name"
  }
  eco_connect $inst CLK $chosen
  lappend clock_report [format "%-60s %s" $name [$chosen getName]]
}

# Chains traced from their ports, in port order
set chains {}
set chain_clock {}
set index 0
foreach {clock count} {clk_core 8 clk_fh 2 clk_smp 1 clk_apb 1} {
  for {set part 0} {$part < $count} {incr part} {
    dict set chain_clock $index $clock
    incr index
  }
}
# A chain may pass hold buffers between one flop's QN and the next SI, and
# output buffers ahead of its port
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set ahead {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend ahead [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    set nets $ahead
  }
  return {}
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_in_chain $net]
    if {$next eq ""} {
      error "eco: chain $index breaks after [llength $flops] flops"
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "eco: chain $index ends on [$object getName]"
      }
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {[llength $flops] > 5000} {
      error "eco: chain $index does not end"
    }
  }
  return $flops
}

for {set index 0} {$index < 12} {incr index} {
  dict set chains $index [trace_chain $index]
}
set lengths_before {}
dict for {index flops} $chains {
  lappend lengths_before [llength $flops]
}

# Each new scan flop joins the shortest chain of its clock, after that
# chain's flop nearest to it, and never at the chain's end
set scan_en_net [[$block findBTerm scan_en] getNet]
dict for {name flop} $::eco_flops {
  lassign $flop inst scan siblings
  if {!$scan} {
    continue
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  lassign [dict get $target $name] x y
  set sibling [$block findInst [eco_odb_name [lindex $siblings 0]]]
  set wanted ""
  dict for {index flops} $chains {
    foreach member $flops {
      if {$member eq $sibling} {
        set wanted [dict get $chain_clock $index]
      }
    }
  }
  if {$wanted eq ""} {
    error "eco: sibling of $name is in no chain"
  }
  set best_index -1
  dict for {index flops} $chains {
    if {[dict get $chain_clock $index] ne $wanted} {
      continue
    }
    if {$best_index < 0 || [llength $flops] < [llength [dict get $chains $best_index]]} {
      set best_index $index
    }
  }
  set flops [dict get $chains $best_index]
  set best_position 1
  set best_distance -1
  for {set position 1} {$position < [llength $flops]} {incr position} {
    lassign [inst_center [lindex $flops $position]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_position $position
    }
  }
  # The new flop goes ahead of the nearest flop, on that flop's SI net
  set after [lindex $flops $best_position]
  set before [lindex $flops [expr {$best_position - 1}]]
  set link [[$after findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$after findITerm SI] disconnect
  eco_connect $after SI $output
  eco_connect $inst SI $link
  eco_connect $inst SE [nearest_copy $scan_en_net $x $y]
  dict set chains $best_index [linsert $flops $best_position $inst]
  puts "eco: $name into chain $best_index after [$before getName]"
}

# ------------------------------------------------------------------------------
# Legal places, base cells locked
# ------------------------------------------------------------------------------

# Fill comes out first, since remove_fillers leaves locked cells in place
remove_fillers
dict for {name inst} $::eco_cells {
  lassign [dict get $target $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $::eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Repair of the new nets, base cells and nets untouched
# ------------------------------------------------------------------------------

# Base nets are dont_touch. Base cells are not, so that a buffer can go
# ahead of a base load of a new net (a scan input), and the check below
# stops on any base cell that repair resized.
set_dont_use $::env(DONT_USE_CELLS)
foreach net [$block getNets] {
  if {![dict exists $::eco_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
# Only slew, capacitance and fanout are repaired here. Timing of the new
# paths is judged once they are routed and extracted, because placement
# estimates read the routed base about 10 ps off.
estimate_parasitics -placement
repair_design -verbose
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that repair added join the ECO's cells
foreach inst [$block getInsts] {
  if {![dict exists $::eco_base [$inst getName]] && ![dict exists $::eco_cells [$inst getName]]} {
    dict set ::eco_cells [$inst getName] $inst
  }
}
detailed_placement
check_placement -verbose

# Touched nets: every net of a new cell, and every net that gained or lost
# a base pin. They lose their wires, so that only they are routed again.
proc touched_nets {block pins_before} {
  set pins_after [pin_nets $block]
  set touched {}
  dict for {pin name} $pins_after {
    if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $name} {
      dict set touched $name 1
    }
  }
  dict for {pin name} $pins_before {
    if {![dict exists $pins_after $pin] || [dict get $pins_after $pin] ne $name} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      dict unset touched $name
    }
  }
  return $touched
}
set touched [touched_nets $block $pins_before]

# ------------------------------------------------------------------------------
# Free M2 over every pin of a new cell
# ------------------------------------------------------------------------------

# A new cell without free M2 over its pins, or under held M1, is moved
# (flow/eco_access.tcl), cells that the last route named first
source [file join [file dirname [file normalize [info script]]] eco_access.tcl]
access_prepare $block $touched
set named {}
if {[info exists ::env(TXNC_ECO_MOVE)] && [file exists $::env(TXNC_ECO_MOVE)]} {
  foreach name [lsort -unique [split [string trim [exec cat $::env(TXNC_ECO_MOVE)]] \n]] {
    if {[dict exists $::eco_cells $name]} {
      lappend named [dict get $::eco_cells $name]
    }
  }
  # A blockage over a legal cell does not make the legalizer move it, so a
  # named cell is first taken 3 um east of its place
  foreach inst $named {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $dbu}] $y
  }
  puts "eco: [llength $named] cells named by the last route are moved"
}

# Moves stretch the new nets: in run 016 the access rounds took
# u_clip_events/pending 33 um from its first place, and sign-off read 8
# pins over the 320 ps slew limit on its output net and on the base scan
# net into it, which the repair before the moves had not seen. So slew,
# capacitance and fanout are repaired again after the moves, with a 20%
# margin for the placement estimate, on the new nets and on the base nets
# that the ECO touched (those are routed again anyway). The base drivers of
# those nets are dont_touch here, so that no base cell is resized; the
# check below stops on any that changed. Cells that the repair adds go through the access
# rounds in turn, up to three passes.
proc repair_after_moves {pass} {
  global block touched
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $::eco_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  # Only the base drivers of the nets under repair are dont_touch: a
  # dont_touch load stops the buffer insertion (RSZ-3006), and repair
  # resizes drivers alone
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $::eco_cells [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  estimate_parasitics -placement
  set before [llength [$block getInsts]]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $::eco_base [$inst getName]] && ![dict exists $::eco_cells [$inst getName]]} {
      dict set ::eco_cells [$inst getName] $inst
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco: repair pass $pass after the moves added $added cells ([expr {[llength [$block getInsts]] - $before}] new instances)"
  if {$added > 0} {
    detailed_placement
  }
  return $added
}

access_rounds $named
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[repair_after_moves $pass] == 0} {
    break
  }
  set touched [touched_nets $block $pins_before]
  access_rounds {}
}
if {$pass > 3} {
  error "eco: repair after the moves still adds cells after 3 passes"
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
puts "eco: $moves moves for free M2 over the pins"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

# Every base cell keeps its master, place and orientation. Fill cells
# (fillers and decaps) are placed again around the new cells, and only
# counted.
set moved 0
set removed 0
set refilled 0
dict for {name state} $::eco_base {
  set fill [expr {[[$db findMaster [lindex $state 0]] getType] eq "CORE_SPACER"}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$fill} {
      incr refilled
    } else {
      incr removed
      puts "eco: base cell $name removed"
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    if {$fill} {
      incr refilled
    } else {
      incr moved
      puts "eco: base cell $name changed"
    }
  }
}
if {$moved || $removed} {
  error "eco: $moved base cells changed and $removed removed"
}
puts "eco: $refilled base fill cells removed or changed by the fill around the new cells"

# Base nets among them go to a list of their own, which the frozen check's
# count of rerouted nets must match.
set nets_file [open $results/6_0_eco_nets.txt w]
set base_file [open $results/6_0_eco_nets_base.txt w]
set wires 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $nets_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts $base_file $name
    odb::dbWire_destroy $wire
    incr wires
  }
}
close $nets_file
close $base_file
set cells_file [open $results/6_0_eco_cells.txt w]
foreach name [lsort [dict keys $::eco_cells]] {
  puts $cells_file $name
}
close $cells_file

set lengths_after {}
set inversions {}
dict for {index flops} $chains {
  lappend lengths_after [llength $flops]
  lappend inversions [expr {[llength $flops] % 2 ? "inverts" : "does not invert"}]
}
set summary [open $reports/6_0_eco_apply.rpt w]
puts $summary "cells added [dict size $::eco_cells], registers [dict size $::eco_flops], nets touched [dict size $touched], wires removed $wires"
puts $summary "base cells moved or changed 0, removed 0; base fill cells removed or changed $refilled"
puts $summary "chain lengths before $lengths_before"
puts $summary "chain lengths after  $lengths_after"
dict for {index flops} $chains {
  puts $summary [format "chain %2d %-8s %5d flops, %s" $index [dict get $chain_clock $index] [llength $flops] [lindex $inversions $index]]
}
puts $summary "clock leaves of the new registers"
foreach line $clock_report {
  puts $summary "  $line"
}
close $summary
puts [exec cat $reports/6_0_eco_apply.rpt]

write_db $results/6_0_eco_placed.odb
puts [format "eco: apply took %d s" [expr {[clock seconds] - $started}]]
