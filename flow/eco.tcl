# ==============================================================================
# eco.tcl : hold repair on the routed database
# ==============================================================================

# Run by 'make final' between the stock fill and report steps, on
# 6_1_fill.odb, in three sessions that TXNC_ECO_PHASE names, because one
# session that extracts, repairs and routes ran out of the machine's 47 GB
# in a trial on the run 006 database:
#
#   check   extracts the routed design and times hold at both corners
#           against the flow's constraints, with the input hold margin of
#           constraints/hold_margin.sdc. If any slack lies below
#           TXNC_ECO_HOLD_MARGIN (ps, default 5) and TXNC_ECO_REPAIR is 1,
#           it writes the extracted parasitics and the file 6_0_eco.todo;
#           otherwise it removes that file and the database stays as it is.
#
# TXNC_ECO_REPAIR is 0 by default, so that the stage only reports. In run
# 007 the check found -2.4 ps on one scan input against the flow's margin
# (3 buffers, 17 nets to route again), but the detailed router then worked
# the whole die in each pass: 16 minutes for the first, with 227 markers
# after it, and the second still running after 15 minutes, at 43 GB. That
# run was stopped and the database before the change kept.
#   repair  with that file present: takes out the fillers, inserts hold
#           buffers against the extracted parasitics, legalizes, puts the
#           fillers back, takes the wires off every net of an added or
#           moved cell and global-routes those nets again. The database
#           before the change is kept as 6_1_fill_pre_eco.odb.
#   route   with that file present: detailed-routes the nets without wires
#           and extracts again to report the hold slack after the change.

set phase  $::env(TXNC_ECO_PHASE)
set todo   $::env(RESULTS_DIR)/6_0_eco.todo
if {$phase ne "check" && ![file exists $todo]} {
  puts "eco: $phase skipped, no hold repair needed"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set spef   $::env(RESULTS_DIR)/6_0_eco.spef
set margin_ps 5.0
if {[info exists ::env(TXNC_ECO_HOLD_MARGIN)]} {
  set margin_ps $::env(TXNC_ECO_HOLD_MARGIN)
}
set block [ord::get_db_block]

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_slack_ps {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

switch $phase {
  check {
    file delete -force $todo
    extract $spef
    read_parasitics $spef
    set slack [hold_slack_ps]
    puts [format "eco: worst hold slack %.1f ps on the extracted routed design, margin %.1f ps" \
      $slack $margin_ps]
    report_checks -path_delay min -group_path_count 10 -format end
    set repair [expr {[info exists ::env(TXNC_ECO_REPAIR)] && $::env(TXNC_ECO_REPAIR) eq "1"}]
    if {$slack < $margin_ps && !$repair} {
      puts "eco: hold slack below the margin; repair is off (TXNC_ECO_REPAIR=0), database unchanged"
    } elseif {$slack < $margin_ps} {
      set file [open $todo w]
      puts $file [format "%.1f" $slack]
      close $file
      puts "eco: hold repair needed"
    } else {
      puts "eco: no hold repair needed, database unchanged"
    }
  }

  repair {
    exec cp $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_pre_eco.odb
    read_parasitics $spef

    # Where every cell stands before the change, to find what moved
    set locations {}
    foreach inst [$block getInsts] {
      dict set locations [$inst getName] [$inst getLocation]
    }

    remove_fillers
    set_dont_use $::env(DONT_USE_CELLS)
    # The SDC and the Liberty of this kit count in ps
    repair_timing -hold -hold_margin $margin_ps -verbose
    detailed_placement
    check_placement -verbose

    # The nets to route again: every net of an added or moved cell
    set touched {}
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $locations $name]} {
        if {[dict get $locations $name] eq [$inst getLocation]} {
          continue
        }
        incr moved
      } else {
        incr added
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    puts "eco: $added cells added, $moved cells moved, [dict size $touched] nets to route again"
    filler_placement $::env(FILL_CELLS)

    # The platform's routing layers and the project's layer capacity, as
    # for the global route stage
    source $::env(FASTROUTE_TCL)
    source flow/grt_pre.tcl
    global_route -start_incremental
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }

  route {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    extract $spef
    read_parasitics $spef
    puts [format "eco: worst hold slack %.1f ps after the change (before: %s ps)" \
      [hold_slack_ps] [string trim [exec cat $todo]]]
    report_checks -path_delay min -group_path_count 10 -format end
    report_worst_slack -max -digits 1
  }

  default {
    error "eco: unknown phase $phase"
  }
}
