# ==============================================================================
# eco.tcl : slew and hold repair on the routed database
# ==============================================================================

# Run by 'make final' on the stock fill step's database, in sessions that
# TXNC_ECO_PHASE names (check, clock, swap, repair). One session that
# extracted, repaired and routed ran out of the machine's 47 GB on the run
# 006 database, and the detailed router alone peaks at 43 GB on this block.
#
# check  extracts the routed block and reports hold at each corner and every
#        pin over its slew limit.
# clock  splits a clock tree net whose wire makes some of its tree-buffer
#        loads late (see below).
# swap   changes the threshold-voltage flavor of cells (R, L, SL), which in
#        this kit share one footprint, pins and wiring: a slow driver of a
#        net over its slew limit becomes faster, loads of such a net take
#        the flavor with the least input capacitance, and fast cells on a
#        path below the hold margin become slower. No wire changes, so the
#        database needs no routing, only a new GDS. Writes 6_1_fill.odb when
#        a cell changed, and keeps the one before as 6_1_fill_pre_swap.odb.
# repair hold below TXNC_ECO_REPAIR_BELOW (ps, default 0) after the swaps
#        is repaired by buffers up to TXNC_ECO_HOLD_MARGIN, unless
#        TXNC_ECO_REPAIR is 0. Each route costs a session and an
#        extraction, so buffers are kept for real misses and the swaps
#        serve the margin.
#
# A clock or repair phase that changed the block writes 6_0_eco_repair.odb
# with the touched nets unwired, and lists the touched nets and new cells
# (6_0_eco_route_nets.txt, 6_0_eco_route_cells.txt). The makefile then
# routes those nets alone with every other net held (flow/eco_route.tcl), because the
# detailed router, started on the whole routed block, reads its clock pin
# stubs back without their taper and reports 554 markers that are not
# there (runs/012_eco_route_trial.rst, runs/015_eco_rxc_clip.rst), and
# lays their wires into 6_1_fill.odb (flow/eco_splice.tcl). The database
# before a clock split is kept as 6_1_fill_pre_clock.odb, the one before
# hold buffers as 6_1_fill_pre_eco.odb. A clock split is extracted again
# by a second check, so that the swaps and the hold repair see the new
# tree.

set phase    $::env(TXNC_ECO_PHASE)
set results  $::env(RESULTS_DIR)
set todo     $results/6_0_eco.todo
set spef     $results/6_0_eco.spef
set repaired $results/6_0_eco_repair.odb
set flow_dir [file dirname [file normalize [info script]]]
set started  [clock seconds]

if {$phase ni {check clock swap repair}} {
  error "eco: unknown phase $phase"
}
if {$phase eq "repair" && ![file exists $todo]} {
  puts "eco: $phase skipped, no hold repair needed"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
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

# The end of an edit on the routed database, which began with
# remove_fillers, the states before it and global_route -start_incremental:
# legalize with every unchanged cell locked, so that only the new and
# resized cells move and the routing of the rest stays valid, take the
# wires off every net of a new, resized or moved cell and every net that
# gained or lost a pin, and end the incremental global route. Returns the
# counts of added and changed cells, the touched nets and the new cells.
proc finish_edit {block cells_before pins_before} {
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

  set touched {}
  set added 0
  set changed 0
  set new_cells {}
  dict for {name state} [cell_states $block] {
    if {![dict exists $cells_before $name]} {
      incr added
      dict set new_cells $name [$block findInst $name]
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
  if {[dict size $touched] > 0} {
    # A die that is read back from its wires can show overflow that its own
    # global route did not have. The detailed router is the judge of it.
    global_route -end_incremental -allow_congestion
  }
  return [list $added $changed $touched $new_cells]
}

# The input of the route of the touched nets alone (flow/eco_route.tcl),
# which holds every other net as fixed wiring: new cells moved until each
# pin has free M2 and no held M1 lies over them (flow/eco_access.tcl),
# cells that the last route named (TXNC_ECO_MOVE) first, then fill, the
# lists of touched nets and new cells, and the database.
proc write_route_input {block touched new_cells file} {
  global flow_dir results
  set ::eco_cells $new_cells
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      lappend placed $inst
    }
  }
  source $flow_dir/eco_access.tcl
  access_prepare $block $touched
  set named {}
  if {[info exists ::env(TXNC_ECO_MOVE)] && [file exists $::env(TXNC_ECO_MOVE)]} {
    foreach name [lsort -unique [split [string trim [exec cat $::env(TXNC_ECO_MOVE)]] \n]] {
      if {[dict exists $new_cells $name]} {
        lappend named [dict get $new_cells $name]
      }
    }
    # A blockage over a legal cell does not make the legalizer move it, so a
    # named cell is first taken 3 um east of its place
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $named {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 3 * $dbu}] $y
    }
    puts "eco: [llength $named] cells named by the last route are moved"
  }
  access_rounds $named
  foreach blockage $::blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $::moves moves for free M2 over the pins"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Nets of fewer than two pins carry no wire and are not routed
  set nets_file [open $results/6_0_eco_route_nets.txt w]
  set count 0
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      puts $nets_file $name
      incr count
    }
  }
  close $nets_file
  set cells_file [open $results/6_0_eco_route_cells.txt w]
  foreach name [lsort [dict keys $new_cells]] {
    puts $cells_file $name
  }
  close $cells_file
  write_db $file
  puts "eco: $file written for the route of $count touched nets"
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Worst hold path at each corner, printed, and the worst over both
proc hold_by_corner {} {
  foreach corner [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "eco: no hold path at corner $corner"
    }
    puts [format "eco: hold at %-5s %7.1f ps, %s" $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Pins whose slew lies within margin_ps of their limit or over it, at any
# corner, as a list of {pin limit slew}, read from the timer's own report.
# A line that does not parse stops the phase.
proc slew_pins {margin_ps} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 2000 -digits 3
  set text [sta::redirect_string_end]
  set found {}
  set rows 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
          $line -> pin limit slew slack state]} {
      error "eco: unparsed line in the slew report: $line"
    }
    incr rows
    if {$slack < $margin_ps} {
      lappend found [list $pin $limit $slew]
    }
  }
  if {$rows == 0} {
    error "eco: the slew report lists no pin"
  }
  return $found
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

if {$phase eq "check"} {
  file delete -force $todo $repaired $results/6_1_fill_pre_eco.odb $results/6_1_fill_pre_swap.odb \
    $results/6_0_eco_route_nets.txt $results/6_0_eco_route_cells.txt

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_parasitics $spef

  set slack [hold_by_corner]
  puts [format "eco: worst hold slack %.1f ps on the extracted routed design" $slack]
  report_checks -path_delay min -group_path_count 10 -format end
  report_worst_slack -max -digits 1
  set over [slew_pins 0.0]
  puts "eco: [llength $over] pins over their slew limit"
  foreach item $over {
    puts [format "eco: slew %s %.1f ps, limit %.1f ps" {*}[lrange $item 0 0] \
      [lindex $item 2] [lindex $item 1]]
  }
}

# ------------------------------------------------------------------------------
# Clock tree nets whose wire makes some loads late
# ------------------------------------------------------------------------------

# The tree builder sizes a net from the placement's estimate of its wire,
# which can miss a long route. In run 020 clknet_5_14_0_clk_core_regs
# carried 191 um of routed wire (140 um on M5) from its driver to nine
# leaf buffers; once extracted, seven of them saw 164 to 198 ps of slew at
# SS, against 58 to 68 ps in the estimate, and their inputs arrived 52 to
# 65 ps after the driver's output, so that their registers came up to
# 360 ps, past the clock plan's insertion and skew limits. Every other net
# of the tree spread its loads' arrivals by 33 ps or less.
#
# A tree net whose loads are all tree buffers (or the tree builder's dummy
# loads, which are inverters), and whose loads' arrivals
# spread by more than TXNC_ECO_CLOCK_SPREAD ps (default 40, half of the
# register skew limit), is split at the largest gap between its loads'
# arrivals. The late loads are grouped by place (a load joins a group
# with a member within TXNC_ECO_CLOCK_GROUP um, default 20), and each
# group gets a buffer of the driver's cell at its centre, fed from the
# driver's own input net, so that it stands at the driver's depth in the
# tree. TXNC_ECO_CLOCK = 0 reports the nets and changes nothing.

proc tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^BUF} $name] && ![string match *_trim* [$inst getName]]}]
}

proc late_groups {net spread_ps group_um dbu} {
  set source [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![tree_buffer [$iterm getInst]] && ![regexp {^(CK)?INV} [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {$arrival eq ""} {
      error "eco: no clock arrival at [$iterm getName]"
    }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $iterm $arrival $x $y]
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set loads [lsort -real -index 1 $loads]
  if {[lindex $loads end 1] - [lindex $loads 0 1] <= $spread_ps} {
    return {}
  }
  # The largest gap between neighbouring arrivals divides early from late
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i 1] - [lindex $loads [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set late [lrange $loads $cut end]
  # Groups by place, single linkage
  set groups {}
  foreach load $late {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {(abs([lindex $member 2] - [lindex $load 2]) + abs([lindex $member 3] - [lindex $load 3]))
            <= $group_um * $dbu} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    lappend rest [concat $joined [list $load]]
    set groups $rest
  }
  return [list [lindex $loads 0 1] [lindex $loads end 1] $widest $groups]
}

if {$phase eq "clock"} {
  set spread_ps [eco_setting TXNC_ECO_CLOCK_SPREAD 40.0]
  set group_um  [eco_setting TXNC_ECO_CLOCK_GROUP 20.0]
  set apply     [expr {[eco_setting TXNC_ECO_CLOCK 1] eq "1"}]
  file delete -force $todo $repaired $results/6_1_fill_pre_clock.odb
  read_parasitics $spef
  # Pin properties read the timing graph, which a timing update builds
  puts [format "eco: setup %.1f ps, hold %.1f ps before the clock splits" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set dbu [$block getDbUnitsPerMicron]

  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![tree_buffer $driver] || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set found [late_groups $net $spread_ps $group_um $dbu]
    if {[llength $found]} {
      lappend plans $net $found
    }
  }
  puts "eco: [expr {[llength $plans] / 2}] clock tree nets whose loads spread by more than $spread_ps ps"
  foreach {net found} $plans {
    lassign $found earliest latest gap groups
    puts [format "eco: clock %s loads from %.1f to %.1f ps, split at a gap of %.1f ps into %d groups" \
      [$net getName] $earliest $latest $gap [llength $groups]]
    foreach group $groups {
      foreach load $group {
        lassign $load iterm arrival x y
        puts [format "eco: clock   %-40s %.1f ps at (%.1f, %.1f) um" [$iterm getName] $arrival \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      puts "eco: clock   -- group end"
    }
  }
  if {![llength $plans]} {
    puts "eco: clock tree unchanged"
  } elseif {!$apply} {
    puts "eco: clock splits are off (TXNC_ECO_CLOCK=0), database unchanged"
  } else {
    remove_fillers
    set cells_before [cell_states $block]
    set pins_before  [pin_nets $block]
    source $::env(FASTROUTE_TCL)
    source $flow_dir/grt_pre.tcl
    global_route -start_incremental

    set count 0
    foreach {net found} $plans {
      set driver [[$net getFirstOutput] getInst]
      set feed [[$driver findITerm A] getNet]
      foreach group [lindex $found 3] {
        incr count
        set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco$count"]
        set output [odb::dbNet_create $block "[$net getName]_eco$count"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
          lassign $load iterm - x y
          $iterm disconnect
          $iterm connect $output
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set master [$driver getMaster]
        $buffer setLocation [expr {int($sum_x / [llength $group] - [$master getWidth] / 2)}] \
          [expr {int($sum_y / [llength $group] - [$master getHeight] / 2)}]
        $buffer setPlacementStatus PLACED
        puts [format "eco: clock buffer %s on %s drives %d loads of %s" [$buffer getName] \
          [$feed getName] [llength $group] [$net getName]]
      }
    }
    global_connect
    lassign [finish_edit $block $cells_before $pins_before] added changed touched new_cells
    write_route_input $block $touched $new_cells $repaired
  }
}

# ------------------------------------------------------------------------------
# Flavor swaps for slew and hold
# ------------------------------------------------------------------------------

# The kit's three flavors of one cell share footprint, pins and wiring;
# only the implant layers differ. Faster first.
set ::eco_flavors {SL L R}

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# Combinational cells and buffers only: registers, clock gates, the clock
# tree, tap and fill cells and macros keep their masters
proc swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [$db_inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  if {[flavor_of $name] eq "" ||
      [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $name]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc swap_to {inst flavor} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  lassign [flavor_of [$master getName]] stem
  replace_cell $inst ${stem}$flavor
}

proc flavor_now {inst} {
  lindex [flavor_of [[[sta::sta_to_db_inst $inst] getMaster] getName]] 1
}

# Largest slew on any pin of a net, over both corners, in ps
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Setup slack of the worst path through any output of a cell, in ps
proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

if {$phase eq "swap"} {
  set margin_ps      [eco_setting TXNC_ECO_HOLD_MARGIN 5.0]
  set slew_margin_ps [eco_setting TXNC_ECO_SLEW_MARGIN 2.0]
  set setup_min_ps   [eco_setting TXNC_ECO_SWAP_SETUP_MIN 20.0]
  set repair_below   [eco_setting TXNC_ECO_REPAIR_BELOW 0.0]
  set repair         [expr {[eco_setting TXNC_ECO_REPAIR 1] eq "1"}]
  file delete -force $todo $repaired

  read_parasitics $spef
  # A damaged timer report, to show that the phase fails
  if {[info exists ::env(TXNC_SPOIL)]} {
    puts "eco: spoiled by $::env(TXNC_SPOIL)"
    source $::env(TXNC_SPOIL)
  }
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before  [hold_by_corner]
  set changed {}

  # Slew: a driver at its fastest flavor, then its loads at the flavor with
  # the least input capacitance, each load only where the setup slack
  # through it stays above the floor
  set slew_limit 1e9
  foreach item [slew_pins 1e9] {
    set slew_limit [expr {min($slew_limit, [lindex $item 1])}]
  }
  set over [slew_pins $slew_margin_ps]
  set nets {}
  foreach item $over {
    lassign $item name limit slew
    set pin [get_pins $name]
    dict set nets [get_full_name [get_nets -of_objects $pin]] $limit
  }
  puts "eco: [llength $over] pins on [dict size $nets] nets within $slew_margin_ps ps of their slew limit"
  dict for {name limit} $nets {
    set net [get_nets $name]
    set target [expr {$limit - $slew_margin_ps}]
    set start [net_slew $net]
    set driver ""
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $pin]
    }
    if {$driver ne "" && [swappable $driver]} {
      set best [flavor_now $driver]
      set best_slew $start
      foreach flavor $::eco_flavors {
        swap_to $driver $flavor
        set slew [net_slew $net]
        if {$slew < $best_slew - 0.05} {
          set best $flavor
          set best_slew $slew
        }
      }
      swap_to $driver $best
      if {$best_slew < $start - 0.05} {
        dict set changed [get_full_name $driver] $best
        puts [format "eco: slew %s driver %s to %s: %.1f to %.1f ps" $name \
          [get_full_name $driver] $best $start $best_slew]
      }
    }
    if {[net_slew $net] > $target} {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        if {![swappable $load] || [flavor_now $load] eq "R"} {
          continue
        }
        set was [flavor_now $load]
        swap_to $load R
        if {[setup_through $load] < $setup_min_ps} {
          swap_to $load $was
        } else {
          dict set changed [get_full_name $load] R
        }
      }
      puts [format "eco: slew %s loads to R where setup allows: %.1f ps" $name [net_slew $net]]
    }
    set final [net_slew $net]
    puts [format "eco: slew %s %.1f to %.1f ps, limit %.1f ps%s" $name $start $final $limit \
      [expr {$final > $target ? ", NOT REPAIRED" : ""}]]
  }

  # Hold: cells on a path below the margin one flavor slower, from the
  # endpoint back, where setup through the cell stays above the floor and
  # the slew of its output stays inside the margin. Cells that the slew
  # step changed are left alone.
  set tried {}
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin_ps \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # Paths go stale once a cell changes: read them all first
    set work {}
    foreach end $ends {
      set cells {}
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set cells [linsert $cells 0 [get_full_name $inst]]
      }
      lappend work [get_full_name [get_property $end endpoint]] $cells
    }
    set moved 0
    foreach {endpoint cells} $work {
      foreach cell $cells {
        set inst [get_cells $cell]
        set name [get_full_name $inst]
        if {[dict exists $changed $name] || [dict exists $tried $name] || ![swappable $inst]} {
          continue
        }
        dict set tried $name 1
        set was [flavor_now $inst]
        set slower [lindex $::eco_flavors [expr {[lsearch $::eco_flavors $was] + 1}]]
        if {$slower eq ""} {
          continue
        }
        swap_to $inst $slower
        set ok [expr {[setup_through $inst] >= $setup_min_ps}]
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
          set net [get_nets -of_objects $pin]
          if {$net ne "" && [net_slew $net] > $slew_limit - $slew_margin_ps} {
            set ok 0
          }
        }
        if {!$ok} {
          swap_to $inst $was
          continue
        }
        dict set changed $name $slower
        incr moved
        puts [format "eco: hold %s %s from %s to %s" $endpoint $name $was $slower]
        break
      }
    }
    if {$moved == 0} {
      break
    }
  }

  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after  [hold_by_corner]
  set still [slew_pins 0.0]
  puts [format "eco: swap changed %d cells; setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d pins over their slew limit" \
    [dict size $changed] $setup_before $setup_after $hold_before $hold_after [llength $still]]
  if {$setup_after < min($setup_before, 0.0)} {
    error "eco: the swaps left setup at $setup_after ps"
  }

  if {[dict size $changed] > 0} {
    check_placement -verbose
    exec cp $results/6_1_fill.odb $results/6_1_fill_pre_swap.odb
    write_db $results/6_1_fill.odb
    puts "eco: 6_1_fill.odb written with [dict size $changed] cells swapped, no wire changed"
  } else {
    puts "eco: no cell swapped, database unchanged"
  }

  if {$hold_after >= $margin_ps} {
    puts "eco: no hold repair needed"
  } elseif {$hold_after >= $repair_below} {
    puts [format "eco: hold %.1f ps is below the margin of %.1f ps and at or above %.1f ps (TXNC_ECO_REPAIR_BELOW): no buffer repair" \
      $hold_after $margin_ps $repair_below]
  } elseif {!$repair} {
    puts "eco: hold slack below the margin, buffer repair is off (TXNC_ECO_REPAIR=0)"
  } else {
    set file [open $todo w]
    puts $file [list slack $hold_after margin $margin_ps]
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

  lassign [finish_edit $block $cells_before $pins_before] added changed touched new_cells
  if {[dict size $touched] == 0} {
    file delete $todo
    puts "eco: repair changed nothing, database unchanged"
    exit
  }
  write_route_input $block $touched $new_cells $repaired
}

puts [format "eco: %s phase took %d s" $phase [expr {[clock seconds] - $started}]]
