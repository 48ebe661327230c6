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

# The ECO route holds every untouched net as fixed wiring, so a new cell
# whose M1 pin lies under held M2 on every track that crosses it cannot be
# reached, and the router leaves a short there. A pin needs two free tracks,
# each free for four pitches either side, because with less the router
# found the pin but no way out of it (two shorts in each of the first
# routes). A cell without them is moved: a blockage over
# its site, and it is legalized again, every other cell locked. Cells that
# a failed route named beside its markers (TXNC_ECO_MOVE) are moved the
# same way first.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_width [$m2 getWidth]
set m2_spacing [$m2 getSpacing]
set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set bin 2000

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

# Along the track the landing needs room to the next via up, four M2
# pitches either side of the pin
set reach [expr {$m2_width + 2 * $m2_spacing}]
set along [expr {4 * ($m2_width + $m2_spacing)}]
set moves 0
set blockages {}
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
