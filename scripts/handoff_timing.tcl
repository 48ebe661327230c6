# ==============================================================================
# handoff_timing.tcl : port timing of the flat block or its model
# ==============================================================================

# Run in OpenSTA, one view and one corner per session. TXNC_VIEW is flat
# (TXNC_NETLIST, TXNC_SPEF and the corner's libraries) or model (TXNC_LIB,
# and its early view TXNC_EARLY_LIB if set).
# TXNC_SDC is the standalone model constraints of the corner, from which
# the clocks and the port groups are taken. TXNC_VIEW=sdc reads TXNC_SDC on
# the netlist alone, to show that it reads without a warning.
#
# Both views are timed alike, with zero port delays against each group's
# clock and without uncertainty, derating, drive or load, so that any
# difference comes from the model alone.

set view   $::env(TXNC_VIEW)
set corner $::env(TXNC_CORNER)
set design $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$view eq "model"} {
  # The late model serves setup and the late clock-to-output; its early
  # view, if given, serves hold and the early clock-to-output, as a top
  # reads the pair
  if {[info exists ::env(TXNC_EARLY_LIB)]} {
    read_liberty -max $::env(TXNC_LIB)
    read_liberty -min $::env(TXNC_EARLY_LIB)
  } else {
    read_liberty $::env(TXNC_LIB)
  }
  set cell [lindex [get_lib_cells */$design] 0]
  if {$cell eq ""} {
    error "handoff_timing: no cell $design in $::env(TXNC_LIB)"
  }

  # A top that holds one copy of the model, with the block's own port names
  set ports {}
  set connections {}
  set ports_of [$cell liberty_port_iterator]
  while {[$ports_of has_next]} {
    set port [$ports_of next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    }
    set direction [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
    lappend ports "  $direction $range $name"
    lappend connections "    .$name\($name\)"
  }
  $ports_of finish
  set wrapper [file join [file dirname $::env(TXNC_LIB)] ${design}_model_top_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module ${design}_model_top ("
  puts $channel "[join [lmap line $ports {lindex $line end}] ",\n"]);"
  puts $channel "[join $ports ";\n"];"
  puts $channel "  $design copy (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_model_top
  file delete $wrapper
} else {
  set library_list [string toupper $corner]_LIB_FILES
  foreach library $::env($library_list) {
    read_liberty $library
  }
  read_verilog $::env(TXNC_NETLIST)
  link_design $design
}

# ------------------------------------------------------------------------------
# Constraint read-back
# ------------------------------------------------------------------------------

if {$view eq "sdc"} {
  puts "handoff_timing: read_sdc begins"
  read_sdc $::env(TXNC_SDC)
  puts "handoff_timing: read_sdc ends"
  exit 0
}

# ------------------------------------------------------------------------------
# Clocks and port groups
# ------------------------------------------------------------------------------

if {$view eq "flat" && [info exists ::env(TXNC_SPEF)]} {
  read_spef $::env(TXNC_SPEF)
}

set channel [open $::env(TXNC_SDC)]
set lines [split [read $channel] \n]
close $channel

set groups {}
foreach line $lines {
  if {[regexp {^create_(generated_)?clock } $line]} {
    eval $line
  } elseif {[regexp {^set_(input|output)_delay .*-clock (\S+) .*(\[get_ports .*\])$} $line -> direction clock ports]} {
    dict set groups [list $direction $clock $ports] 1
  }
}
if {![llength [all_clocks]] || ![dict size $groups]} {
  error "handoff_timing: no clocks or port delays in $::env(TXNC_SDC)"
}
set_propagated_clock [all_clocks]

foreach group [dict keys $groups] {
  lassign $group direction clock ports
  set_${direction}_delay 0 -clock [get_clocks $clock] [eval [string range $ports 1 end-1]]
}

# ------------------------------------------------------------------------------
# Requirements
# ------------------------------------------------------------------------------

# Setup requirement of an input against the clock edge at the clock port,
# its hold requirement, and the late and early clock-to-output of an output
proc worst_slack {direction ports clock side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach group [dict keys $groups] {
  lassign $group direction clock ports
  set period [get_property [get_clocks $clock] period]
  set query [string range $ports 1 end-1]
  set objects [eval $query]
  set label [lindex $query 1]
  set late  [worst_slack $direction $objects $clock max]
  set early [worst_slack $direction $objects $clock min]
  if {$direction eq "input"} {
    set figures [list setup [expr {$late eq "" ? "" : $period - $late}] \
                      hold  [expr {$early eq "" ? "" : -$early}]]
  } else {
    set figures [list late  [expr {$late eq "" ? "" : $period - $late}] \
                      early $early]
  }
  foreach {kind value} $figures {
    if {$value eq ""} {
      set value none
    } else {
      set value [format %.2f $value]
    }
    puts [list figure $kind $clock $label $value]
  }
}
