# ==============================================================================
# eco_paths.tcl : slack of the paths through the ECO's new cells
# ==============================================================================

# One corner (TXNC_CORNER slow or fast) and one mode file (TXNC_SDC) a
# session, on the routed database TXNC_ODB with the sign-off parasitics
# TXNC_SPEF. The paths are grouped by class: into a new register, from a new
# register, and into a base register through a new cell (the gates ahead of
# changed registers). TXNC_CELLS lists the new cells. Writes TXNC_OUT and
# fails if a class finds no path or a slack is negative.

set corner $::env(TXNC_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TXNC_ODB)
read_spef $::env(TXNC_SPEF)
set ::clock_tree_built 1
source $::env(TXNC_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

set block [ord::get_db_block]
set new_cells {}
foreach name [split [string trim [exec cat $::env(TXNC_CELLS)]] \n] {
  dict set new_cells $name 1
}

# Pins of each class
set into {}
set from {}
set ahead {}
dict for {name one} $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_paths: cell $name not found"
  }
  set master [[$inst getMaster] getName]
  # The name goes to get_cells as it stands: wrapped by [list], a name with
  # escaped brackets (u_clip_events/release_delay\[2\]$_SDFF_PP1_) matched
  # nothing, and find_timing_paths on the empty pin list that followed ended
  # the session with signal 11 (run 016).
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "eco_paths: cell $name is in the database but matched [llength $cell] timing cells"
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set d [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    set q [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $d] != 1 || [llength $q] < 1} {
      error "eco_paths: register $name ($master) has [llength $d] D pins and [llength $q] outputs"
    }
    lappend into {*}$d
    lappend from {*}$q
  } elseif {[string match */eco_ahead* $name]} {
    set q [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $q] < 1} {
      error "eco_paths: gate $name ($master) has no output pin"
    }
    lappend ahead {*}$q
  }
}

set out [open $::env(TXNC_OUT) w]
puts $out [format "%-6s %-10s %-34s %10s %10s  %s" corner mode class setup_ps hold_ps worst_setup_endpoint]
set mode [file rootname [file tail $::env(TXNC_SDC)]]
set failed 0
# Paths are found one pin at a time, and each search's slack and endpoint
# are read before the next search. Run 016's block crashed OpenROAD with
# signal 11 in a min search made while the path objects of a max search were
# still held. A pin without a path of one kind (the first stage of a
# synchronizer has no hold check) is counted, and a class without any path
# fails.
foreach {class pins option} [list "into new registers" $into -to "from new registers" $from -through \
                                 "through gates ahead" $ahead -through] {
  set worst_max {}
  set worst_min {}
  set without 0
  foreach pin $pins {
    set found 0
    foreach delay {max min} {
      set paths [find_timing_paths $option $pin -path_delay $delay -group_path_count 1]
      foreach path $paths {
        lappend worst_$delay [list [$path slack] [get_full_name [$path pin]]]
      }
      if {[llength $paths]} {
        incr found
      }
      unset paths
    }
    if {$found < 2} {
      incr without
    }
  }
  if {[llength $worst_max] == 0 || [llength $worst_min] == 0} {
    puts $out [format "%-6s %-10s %-34s  no path (%d pins)" $corner $mode $class [llength $pins]]
    incr failed
    continue
  }
  lassign [lindex [lsort -real -index 0 $worst_max] 0] setup_slack endpoint
  lassign [lindex [lsort -real -index 0 $worst_min] 0] hold_slack
  set setup_slack [sta::time_sta_ui $setup_slack]
  set hold_slack [sta::time_sta_ui $hold_slack]
  puts $out [format "%-6s %-10s %-34s %10.1f %10.1f  %s (%d pins, %d without a setup or hold path)" \
    $corner $mode $class $setup_slack $hold_slack $endpoint [llength $pins] $without]
  if {$setup_slack < 0 || $hold_slack < 0} {
    incr failed
  }
}
close $out
puts [exec cat $::env(TXNC_OUT)]
if {$failed} {
  error "eco_paths: $failed classes without a path or with a negative slack"
}
