# ==============================================================================
# handoff_sdc.tcl : standalone constraints of one mode and corner
# ==============================================================================

# TXNC_SDC names the mode file and TXNC_OUT the file to write. The design is
# TXNC_ODB (routed, with TXNC_SPEF) or TXNC_NETLIST, timed with the libraries
# of TXNC_CORNER (slow or fast). TXNC_DRIVE=0 leaves set_driving_cell out,
# for the sessions that write the timing models.
#
# The mode file is run as it stands, with every SDC command recorded as it
# executes. Loops and variables are thereby resolved, and a port delay that
# counts from a reference pin is written against its clock alone, with the
# clock arrival at that pin added.

set corner    $::env(TXNC_CORNER)
set out       $::env(TXNC_OUT)
set mode_file $::env(TXNC_SDC)
set drive     [expr {![info exists ::env(TXNC_DRIVE)] || $::env(TXNC_DRIVE) ne "0"}]
set design    $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set library_list [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_list)]} {
  error "handoff_sdc: $library_list is not set"
}
foreach library $::env($library_list) {
  read_liberty $library
}

if {[info exists ::env(TXNC_ODB)]} {
  read_db $::env(TXNC_ODB)
  set origin [file tail $::env(TXNC_ODB)]
  if {[info exists ::env(TXNC_SPEF)]} {
    read_spef $::env(TXNC_SPEF)
  }
  # The routed tree is timed as built, so the mean arrivals are real
  set ::clock_tree_built 1
} else {
  read_verilog $::env(TXNC_NETLIST)
  link_design $design
  set origin [file tail $::env(TXNC_NETLIST)]
}

# ------------------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------------------

namespace eval handoff {
  variable depth    0
  variable commands {}
  variable objects  {}
}

# OpenSTA's exception commands parse the text of each calling frame as a
# list, so the wrappers call through eval and never expand an argument.
#
# Each object query remembers the words that made it, so that a recorded
# command can name its objects as the constraint file did
proc handoff::remember {name} {
  variable objects
  upvar 1 args args
  set found [eval [linsert $args 0 handoff::real_$name]]
  if {$found ne "" && ![dict exists $objects $found]} {
    dict set objects $found [list $name {*}$args]
  }
  return $found
}

proc handoff::record {name} {
  variable depth
  variable commands
  upvar 1 args args
  if {$depth == 0} {
    set frame [info frame -2]
    set file ""
    set line 0
    if {[dict get $frame type] eq "source"} {
      set file [file normalize [dict get $frame file]]
      set line [dict get $frame line]
    }
    lappend commands [list $name $args $file $line]
  }
  incr depth
  set code [catch {eval [linsert $args 0 handoff::real_$name]} result options]
  incr depth -1
  return -options $options $result
}

set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
foreach name $queries {
  rename ::$name ::handoff::real_$name
  proc ::$name {args} [list handoff::remember $name]
}

set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_sense
  set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_case_analysis set_drive set_driving_cell
  set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions
  set_port_fanout_number set_resistance set_timing_derate set_voltage
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group
}
foreach name $sdc_commands {
  if {[info commands ::$name] eq ""} {
    continue
  }
  rename ::$name ::handoff::real_$name
  proc ::$name {args} [list handoff::record $name]
}

# The models must not count a driving cell into their arcs, so the
# command is neither run nor written
if {!$drive} {
  proc ::set_driving_cell {args} {}
}

source $mode_file

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

# Names of a list of objects that no query of the file made
proc handoff::names {word} {
  set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets
             Clock get_clocks LibertyCell get_lib_cells LibertyPort get_lib_pins}
  set type ""
  set names {}
  foreach object $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind] || ![dict exists $kinds $kind]} {
      return ""
    }
    if {$type ne "" && $type ne $kind} {
      return ""
    }
    set type $kind
    lappend names [get_full_name $object]
  }
  if {$type eq ""} {
    return ""
  }
  return "\[[list [dict get $kinds $type] $names]\]"
}

proc handoff::word {word} {
  variable objects
  if {[dict exists $objects $word]} {
    return "\[[dict get $objects $word]\]"
  }
  set named [handoff::names $word]
  if {$named ne ""} {
    return $named
  }
  if {[string is double -strict $word] && [regexp {\.\d{5,}} $word]} {
    return [string trimright [format %.4f $word] 0]
  }
  return [list $word]
}

# Clock arrival (ps) at a reference pin, less the time of the clock edge
proc handoff::arrival {pin clock edge side} {
  set time [get_property $pin arrival_${side}_$edge]
  set waveform [[sta::find_clock $clock] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall" ? 1 : 0}]]]
  return [expr {$time - $edge_time}]
}

# A port delay against a reference pin becomes one command per side. The
# arrival at the pin is added to an input delay and taken from an output
# delay, because the one launches and the other captures at that pin.
proc handoff::port_delay {name arguments} {
  variable latencies
  set clock ""
  set pin ""
  set edge rise
  set sides {}
  set kept {}
  set delay ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {
        incr i
        set clock [lindex $arguments $i]
        if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
          set clock [get_full_name $clock]
        }
      }
      -reference_pin {
        incr i
        set pin [lindex $arguments $i]
      }
      -clock_fall {
        set edge fall
        lappend kept $word
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          lappend kept [handoff::word $word]
        }
      }
    }
  }
  if {$pin eq ""} {
    return [list [join [concat $name [lmap word $arguments {handoff::word $word}]]]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set latency [handoff::arrival $pin $clock $edge $side]
    set value [format %.3f [expr {$delay + $sign * $latency}]]
    lappend lines [join [concat $name -clock $clock -$side $value $kept]]
  }
  if {![dict exists $latencies $clock]} {
    dict set latencies $clock [format "%.1f ps late and %.1f ps early" \
      [handoff::arrival $pin $clock $edge max] [handoff::arrival $pin $clock $edge min]]
  }
  return $lines
}

# Comment block directly above a command, and the ruled section titles
# passed since the previous command of the same file
proc handoff::comments {file line} {
  variable texts
  variable emitted
  variable last
  if {$file eq ""} {
    return {}
  }
  if {![info exists texts($file)]} {
    set channel [open $file]
    set texts($file) [split [read $channel] \n]
    close $channel
    set last($file) 0
  }
  set lines $texts($file)
  set found {}

  for {set i $last($file)} {$i < $line - 1} {incr i} {
    if {[regexp {^# -{20,}$} [lindex $lines $i]] &&
        [regexp {^# -{20,}$} [lindex $lines [expr {$i + 2}]]] &&
        ![info exists emitted($file,$i)]} {
      set emitted($file,$i) 1
      lappend found "" [lindex $lines $i] [lindex $lines [expr {$i + 1}]] [lindex $lines $i] ""
      incr i 2
    }
  }
  set last($file) $line

  set block {}
  for {set i [expr {$line - 2}]} {$i >= 0} {incr i -1} {
    set text [lindex $lines $i]
    if {[string trim $text] eq ""} {
      break
    }
    if {[string match "#*" [string trim $text]]} {
      set start $i
      while {$i >= 0 && [string match "#*" [string trim [lindex $lines $i]]]} {
        set block [linsert $block 0 [string trim [lindex $lines $i]]]
        incr i -1
        set start $i
      }
      break
    }
  }
  if {[llength $block] && ![info exists emitted($file,block$start)]} {
    set emitted($file,block$start) 1
    lappend found "" {*}$block
  }
  return $found
}

set handoff::latencies {}
set body {}
set noted {}
foreach command $handoff::commands {
  lassign $command name arguments file line
  lappend body {*}[handoff::comments $file $line]
  if {$name ni {set_input_delay set_output_delay}} {
    lappend body [join [concat $name [lmap word $arguments {handoff::word $word}]]]
    continue
  }

  set lines [handoff::port_delay $name $arguments]
  foreach clock [dict keys $handoff::latencies] {
    if {$clock in $noted} {
      continue
    }
    lappend noted $clock
    lappend body "# Delays of $clock count from its mean register arrival at the $corner"
    lappend body "# corner, [dict get $handoff::latencies $clock]."
  }
  lappend body {*}$lines
}

if {[info exists ::clock_tree_built]} {
  lappend body "" "# Clocks are propagated through the routed tree" "set_propagated_clock \[all_clocks\]"
}

# One blank line between groups
set lines {}
foreach line $body {
  if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
    lappend lines $line
  }
}

set channel [open $out w]
set rule [string repeat = 78]
puts $channel "# $rule"
puts $channel "# [file tail $out] : generated by scripts/handoff_sdc.tcl"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Written from $mode_file on $origin at the $corner corner."
if {!$drive} {
  puts $channel "# set_driving_cell is left out, for the timing models."
}
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts "handoff_sdc: [llength $handoff::commands] commands written to $out"
