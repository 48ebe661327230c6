# ==============================================================================
# check_routed.tcl : clock, area and threshold targets of a routed database
# ==============================================================================

# TXNC_ODB names the database and TXNC_METRICS the floorplan step's metrics.
# TXNC_SPEF, if set, gives extracted parasitics, and TXNC_OFFSETS the table
# of routed offsets to write. TXNC_SPOIL is handed to the floorplan check,
# which sources it after reading the database.

set routed_failures 0
proc measure {name value limit passed} {
  puts [format "%-56s %-46s %-30s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::routed_failures
  }
}
proc finish {} {
  if {$::routed_failures} {
    puts "CHECK_ROUTED FAIL ($::routed_failures failures)"
    exit 1
  }
  puts "CHECK_ROUTED PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------------

# The floorplan check reads the database and holds the outline, pin sides,
# macros and chains. Its closing exit is turned into a return, so that the
# routed measures can follow in the same session.
rename exit exit_session
proc exit {{code 0}} {
  set ::floorplan_code $code
  return -code return
}
set floorplan_code 0
set floorplan_error [catch {source scripts/check_floorplan.tcl} message]
rename exit ""
rename exit_session exit

if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  measure "database" "not read: $message" "" 0
  finish
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [format "die %.3f:1" [expr {double([$die dx]) / [$die dy]}]]
if {$floorplan_error} {
  measure "outline, pin sides, macros, chains" "$aspect, check stopped: $message" "check_floorplan clean" 0
} else {
  measure "outline, pin sides, macros, chains" "$aspect, $failures failures above" "check_floorplan clean" \
    [expr {$failures == 0 && $floorplan_code == 0}]
}

# ------------------------------------------------------------------------------
# Areas and threshold voltages
# ------------------------------------------------------------------------------

# Fillers and decaps occupy no utilization, and well taps count as cells but
# not as instances of a threshold voltage.
set instance_area 0.0
set cell_area     0.0
set hold_area     0.0
set hold_count    0
set slvt_count    0
set logic_count   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set instance_area [expr {$instance_area + $area}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }

  # The resizer names every buffer of its hold repair holdN, under the
  # hierarchy of the pin that it delays
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# The core was sized at the floorplan step, which check_floorplan holds to
# 52%. The routed figure is reported beside it.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * $instance_area / $core_area}]
if {[info exists start]} {
  measure "utilization" [format "%.1f%%, %.1f%% at the start" $utilization [expr {100 * $start}]] \
    "52% +-2 at the start" [expr {abs($start - 0.52) <= 0.02 && $utilization <= 100}]
} else {
  measure "utilization" [format "%.1f%%, no starting figure" $utilization] "52% +-2 at the start" 0
}

set share [expr {100 * $hold_area / $cell_area}]
measure "hold buffer area" [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $share $hold_count $hold_area $cell_area] \
  "below 8% of cell area" [expr {$share < 8}]

set share [expr {100.0 * $slvt_count / $logic_count}]
measure "SLVT instances" [format "%.2f%% (%d of %d)" $share $slvt_count $logic_count] \
  "at most 35%" [expr {$share <= 35}]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Before the tree is built every register hangs on the clock port's own
# net. Such a database has no clock figures to give.
set root [[$block findBTerm clk_core] getNet]
set unbuffered 0
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    incr unbuffered
  }
}
if {$unbuffered} {
  set reason "no built tree ($unbuffered cells on the clk_core port net)"
  foreach name {"clk_core insertion delay" "clk_core skew" "skew schedule"} {
    measure $name $reason "" 0
  }
  finish
}

# Arrivals (s) of clk_core at one pin, the late one and the one midway
# between early and late that the mean also uses
proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    if {[lindex $key 0] eq "clk_core" && ($late eq "" || $time > $late)} {
      set late $time
    }
  }
  set middle ""
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {[dict exists $found clk_core]} {
    set middle [lindex [dict values [dict get $found clk_core]] 0]
  }
  return [list $late $middle]
}

# Every step from here on can stop on a missing view or file, which then
# fails the check
set stopped [catch {
  # Slow corner views of every flavour and of the macros
  define_corners slow
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*]] {
    read_liberty $lib
  }
  foreach master {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$master.lib
  }

  # Propagated clocks, as the constraints set them once the tree is built
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # Extracted parasitics where given, else the best estimate that the
  # database allows. The clock wire model is that of the tree builder.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(TXNC_SPEF)]} {
    read_spef $::env(TXNC_SPEF)
    set parasitics "extracted ($::env(TXNC_SPEF))"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "parasitics: $parasitics"

  lassign [::clock_arrival::measure clk_core] name registers means
  if {![dict size $means]} {
    measure "clk_core arrivals" "none: the clock is ideal or reaches no register" "" 0
    finish
  }
  set mean [lindex [dict values $means] 0]

  # Registers
  set latest ""
  set earliest_register ""
  set latest_register ""
  dict for {pin corners} $registers {
    set middle [lindex [dict values $corners] 0]
    if {$earliest_register eq "" || $middle < $earliest_register} {
      set earliest_register $middle
    }
    if {$latest_register eq "" || $middle > $latest_register} {
      set latest_register $middle
    }
    lassign [arrivals $pin [::clock_arrival::active_edge [lindex [$pin vertices] 0]]] late
    if {$late ne "" && ($latest eq "" || $late > $latest)} {
      set latest $late
      set latest_pin [sta::get_full_name $pin]
    }
  }
  set skew [expr {1e12 * ($latest_register - $earliest_register)}]
  measure "clk_core skew" [format "%.1f ps over %d registers" $skew [dict size $registers]] \
    "at most 80 ps" [expr {$skew <= 80}]

  # Planned offsets by clock pin, as the tree hook reads them. A pin has a
  # row for each group of paths that it serves, all with one plan.
  set schedule_file runs/skew_schedule.csv
  if {[info exists ::env(TXNC_SKEW_SCHEDULE)]} {
    set schedule_file $::env(TXNC_SKEW_SCHEDULE)
  }
  set schedule_header "pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps"
  set schedule {}
  set file [open $schedule_file]
  if {[gets $file line] < 0 || $line ne $schedule_header} {
    measure "skew schedule" "unparsed header in $schedule_file: $line" "" 0
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split $line ,]
    lassign $fields pin planned
    if {[llength $fields] != 7 || ![regexp {^[^/\s]\S*/[^/\s]+$} $pin] || ![string is double -strict $planned]} {
      measure "skew schedule" "unparsed line in $schedule_file: $line" "" 0
      continue
    }
    if {[dict exists $schedule $pin] && [dict get $schedule $pin planned] != $planned} {
      measure "skew schedule $pin" "planned both [dict get $schedule $pin planned] and $planned ps" "one plan per pin" 0
      continue
    }
    dict set schedule $pin [dict create planned $planned routed {}]
  }
  close $file

  # Macro clock pins, each against its plan. A pin without an offset must
  # not widen the register skew past its limit, and one that lies inside the
  # register spread leaves any excess to the skew line.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {clk wclk rclk}} {
        continue
      }
      set full_name "[$inst getName]/$pin_name"
      if {[catch {sta::get_port_pin_error pin $full_name} pin]} {
        measure "offset $full_name" "pin not found" "" 0
        continue
      }
      lassign [arrivals $pin rise] late middle
      if {$middle eq ""} {
        measure "offset $full_name" "no clk_core arrival" "" 0
        continue
      }
      if {$late ne "" && ($latest eq "" || $late > $latest)} {
        set latest $late
        set latest_pin $full_name
      }
      set offset [expr {1e12 * ($middle - $mean)}]
      set plain_name [string map {\\ {}} $full_name]
      if {[dict exists $schedule $plain_name]} {
        set planned [dict get $schedule $plain_name planned]
        dict set schedule $plain_name routed $offset
        measure "offset $full_name" [format "%.1f ps, planned %.1f" $offset $planned] \
          "plan +-15 ps, within +-150" [expr {abs($offset - $planned) <= 15 && abs($offset) <= 150}]
      } else {
        set spread [expr {1e12 * (max($latest_register, $middle) - min($earliest_register, $middle))}]
        set inside [expr {$middle >= $earliest_register && $middle <= $latest_register}]
        measure "offset $full_name" [format "%.1f ps, balanced, skew %.1f" $offset $spread] \
          "inside registers or skew 80 ps" [expr {$inside || $spread <= 80}]
      }
    }
  }

  # Insertion delay is the latest late arrival over every sink, offsets
  # included
  if {$latest eq ""} {
    measure "clk_core insertion delay" "no late arrival at any sink" "" 0
    finish
  }
  set insertion [expr {1e12 * $latest}]
  measure "clk_core insertion delay" [format "%.1f ps at %s, mean %.1f" $insertion $latest_pin [expr {1e12 * $mean}]] \
    "at most 350 ps" [expr {$insertion <= 350}]
} message]
if {$stopped} {
  measure "clock measures" "not measured: $message" "" 0
  finish
}

# ------------------------------------------------------------------------------
# Routed offsets
# ------------------------------------------------------------------------------

# One row for each pin of the schedule. The path columns are left empty,
# because skew_schedule.tcl fills them from its own timing reports.
dict for {pin row} $schedule {
  if {[dict get $row routed] eq ""} {
    measure "schedule pin $pin" "matches no macro clock pin" "" 0
  }
}
if {[info exists ::env(TXNC_OFFSETS)]} {
  if {[catch {open $::env(TXNC_OFFSETS) w} file]} {
    measure "routed offsets" "not written: $file" "" 0
    finish
  }
  puts $file $schedule_header
  puts $file "# generated by scripts/check_routed.tcl from $::env(TXNC_ODB) at the slow corner, parasitics $parasitics"
  dict for {pin row} $schedule {
    set routed [dict get $row routed]
    if {$routed ne ""} {
      set routed [format %.1f $routed]
    }
    puts $file [join [list $pin [dict get $row planned] $routed {} {} {} {}] ,]
  }
  close $file
  puts "routed offsets written to $::env(TXNC_OFFSETS)"
}

finish
