# ==============================================================================
# eco.tcl : hold repair on the routed database
# ==============================================================================

# Run by 'make final' on the stock fill step's database, in three sessions
# that TXNC_ECO_PHASE names (check, repair, route). One session that
# extracted, repaired and routed ran out of the machine's 47 GB on the run
# 006 database, and the detailed router alone peaks at 43 GB on this block.
#
# Hold below TXNC_ECO_HOLD_MARGIN (ps) at either corner is repaired unless
# TXNC_ECO_REPAIR is 0. The result replaces 6_1_fill.odb, whose constraints
# stay 6_1_fill.sdc, only when the route ends clean. The database before
# the change is kept as 6_1_fill_pre_eco.odb.

set phase    $::env(TXNC_ECO_PHASE)
set results  $::env(RESULTS_DIR)
set todo     $results/6_0_eco.todo
set spef     $results/6_0_eco.spef
set repaired $results/6_0_eco_repair.odb
set flow_dir [file dirname [file normalize [info script]]]
set started  [clock seconds]

if {$phase ni {check repair route}} {
  error "eco: unknown phase $phase"
}
if {$phase ne "check" && ![file exists $todo]} {
  puts "eco: $phase skipped, no hold repair needed"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$phase eq "route"} {
  if {![file exists $repaired]} {
    error "eco: $repaired is missing, run the repair phase first"
  }
  load_design [file tail $repaired] 6_1_fill.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# The stock report reads one SPEF for every corner, which left fast-corner
# hold about 6 ps off sign-off's, so each corner reads it by name
proc read_parasitics {spef} {
  if {![info exists ::env(CORNERS)] || $::env(CORNERS) eq ""} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Master and placement of every cell, and the net on every signal pin
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$iterm getName] [$net getName]
      }
    }
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

if {$phase eq "check"} {
  file delete -force $todo $repaired $results/6_1_fill_pre_eco.odb
  set margin_ps 5.0
  if {[info exists ::env(TXNC_ECO_HOLD_MARGIN)]} {
    set margin_ps $::env(TXNC_ECO_HOLD_MARGIN)
  }
  set repair 1
  if {[info exists ::env(TXNC_ECO_REPAIR)]} {
    set repair [expr {$::env(TXNC_ECO_REPAIR) eq "1"}]
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_parasitics $spef

  foreach corner [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "eco: no hold path at corner $corner"
    }
    puts [format "eco: hold at %-5s %7.1f ps, %s" $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: worst hold slack %.1f ps on the extracted routed design, margin %.1f ps" \
    $slack $margin_ps]
  report_checks -path_delay min -group_path_count 10 -format end
  report_worst_slack -max -digits 1

  if {$slack >= $margin_ps} {
    puts "eco: no hold repair needed, database unchanged"
  } elseif {!$repair} {
    puts "eco: hold slack below the margin, repair is off (TXNC_ECO_REPAIR=0), database unchanged"
  } else {
    set file [open $todo w]
    puts $file [list slack $slack margin $margin_ps]
    close $file
    puts "eco: hold repair needed"
  }
}

# ------------------------------------------------------------------------------
# Repair and global route
# ------------------------------------------------------------------------------

if {$phase eq "repair"} {
  set plan [string trim [exec cat $todo]]
  set margin_ps [dict get $plan margin]
  read_parasitics $spef

  remove_fillers
  set cells_before [cell_states $block]
  set pins_before  [pin_nets $block]

  # Routing layers and layer capacity of the global route stage
  source $::env(FASTROUTE_TCL)
  source $flow_dir/grt_pre.tcl
  global_route -start_incremental

  # The SDC and the Liberty of this kit count in ps
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -hold -hold_margin $margin_ps -verbose

  # Legalize with every unchanged cell locked, so that only the new and
  # resized cells move and the routing of the rest stays valid
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Touched nets: every net of a new, resized or moved cell, and every
  # net that gained or lost a pin
  set touched {}
  set added 0
  set changed 0
  dict for {name state} [cell_states $block] {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $state} {
      incr changed
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set pins_after [pin_nets $block]
  dict for {pin net} $pins_after {
    if {![dict exists $pins_before $pin]} {
      dict set touched $net 1
    } elseif {[dict get $pins_before $pin] ne $net} {
      dict set touched $net 1
      dict set touched [dict get $pins_before $pin] 1
    }
  }
  dict for {pin net} $pins_before {
    if {![dict exists $pins_after $pin]} {
      dict set touched $net 1
    }
  }

  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $added cells added, $changed cells resized or moved, [dict size $touched] nets touched, $destroyed wires removed"
  if {[dict size $touched] == 0} {
    file delete $todo
    puts "eco: repair changed nothing, database unchanged"
    exit
  }

  # A die that is read back from its wires can show overflow that its own
  # global route did not have. The detailed router is the judge of it.
  global_route -end_incremental -allow_congestion

  set file [open $todo w]
  puts $file [concat $plan [list added $added changed $changed nets [dict size $touched]]]
  close $file
  write_db $repaired
}

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

if {$phase eq "route"} {
  set plan [string trim [exec cat $todo]]
  puts "eco: routing [dict get $plan nets] touched nets"

  # A damaged copy, to show that the phase fails
  if {[info exists ::env(TXNC_SPOIL)]} {
    puts "eco: spoiled by $::env(TXNC_SPOIL)"
    source $::env(TXNC_SPOIL)
  }

  # A routed block can stop the router with DRT-1231 (a pin without an
  # access point) on a net that the change did not touch. Those nets lose
  # their wires too and the route starts again, for a few rounds at most.
  set rounds 4
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend command -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set round 1} {1} {incr round} {
    set start [clock seconds]
    set log $::env(LOG_DIR)/6_0_eco_route_$round.log
    set failed [catch {tee -file $log $command} message]
    puts [format "eco: route round %d took %d s" $round [expr {[clock seconds] - $start}]]
    if {!$failed} {
      break
    }

    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
      [exec cat $log]]
    set nets {}
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {[dict size $nets] == 0 || $round == $rounds} {
      error "eco: detailed route failed in round $round: $message"
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: round $round stopped with DRT-1231 on [dict size $nets] nets, their wires removed: [dict keys $nets]"
  }

  set violations [detailed_route_num_drvs]
  if {$violations != 0} {
    error "eco: $violations routing violations left, see 6_0_eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  exec cp $results/6_1_fill.odb $results/6_1_fill_pre_eco.odb
  write_db $results/6_1_fill.odb
  puts "eco: [dict get $plan added] hold buffers, [dict get $plan nets] nets routed again, 0 violations"
}

puts [format "eco: %s phase took %d s" $phase [expr {[clock seconds] - $started}]]
