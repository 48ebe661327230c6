# ==============================================================================
# skew_schedule.tcl : routed offsets and served paths per clock pin
# ==============================================================================

# TXNC_ODB names the routed database, TXNC_SPEF its extracted parasitics
# and TXNC_SCHEDULE_OUT the table to write. TXNC_SKEW_SCHEDULE names the
# published table, runs/skew_schedule.csv if unset, whose planned offsets
# must equal the plan that the clock tree hook read (TXNC_SKEW_PLAN,
# constraints/skew_plan.csv if unset). Without TXNC_SPEF the parasitics are
# estimated, and the table's comment line says so.

set header "pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps"
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set stopped [catch {
  foreach name {TXNC_ODB TXNC_SCHEDULE_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set output $::env(TXNC_SCHEDULE_OUT)

  # ----------------------------------------------------------------------------
  # Planned offsets
  # ----------------------------------------------------------------------------

  set schedule_file runs/skew_schedule.csv
  if {[info exists ::env(TXNC_SKEW_SCHEDULE)]} {
    set schedule_file $::env(TXNC_SKEW_SCHEDULE)
  }
  set planned {}
  set file [open $schedule_file]
  if {[gets $file line] < 0 || $line ne $header} {
    fail "unparsed header in $schedule_file: $line"
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split $line ,]
    lassign $fields pin offset
    if {[llength $fields] != 7 || ![regexp {^[^/\s]\S*/[^/\s]+$} $pin] || ![string is double -strict $offset]} {
      fail "unparsed line in $schedule_file: $line"
      continue
    }
    if {[dict exists $planned $pin] && [dict get $planned $pin] != $offset} {
      fail "$pin has two planned offsets, [dict get $planned $pin] and $offset ps"
      continue
    }
    dict set planned $pin $offset
  }
  close $file
  if {![dict size $planned]} {
    error "no planned offset in $schedule_file"
  }

  # The table's plan must be the one that the clock tree hook read
  set plan_file constraints/skew_plan.csv
  if {[info exists ::env(TXNC_SKEW_PLAN)]} {
    set plan_file $::env(TXNC_SKEW_PLAN)
  }
  set plan {}
  set file [open $plan_file]
  if {[gets $file line] < 0 || $line ne "pin,planned_ps"} {
    fail "unparsed header in $plan_file: $line"
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [split $line ,]
    lassign $fields pin offset
    if {[llength $fields] != 2 || ![string is double -strict $offset]} {
      fail "unparsed line in $plan_file: $line"
      continue
    }
    dict set plan $pin $offset
  }
  close $file
  foreach pin [lsort -unique [concat [dict keys $plan] [dict keys $planned]]] {
    set in_plan  [expr {[dict exists $plan $pin] ? [dict get $plan $pin] : "none"}]
    set in_table [expr {[dict exists $planned $pin] ? [dict get $planned $pin] : "none"}]
    if {$in_plan eq "none" || $in_table eq "none" || $in_plan != $in_table} {
      fail "$pin planned $in_plan ps in $plan_file and $in_table ps in $schedule_file"
    }
  }

  # ----------------------------------------------------------------------------
  # Database, slow corner views and constraints
  # ----------------------------------------------------------------------------

  read_db $::env(TXNC_ODB)
  set block [ord::get_db_block]

  define_corners slow
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*]] {
    read_liberty $lib
  }
  foreach master {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$master.lib
  }

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # The clock wire model is that of the tree builder
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(TXNC_SPEF)]} {
    read_spef $::env(TXNC_SPEF)
    set parasitics "extracted parasitics from $::env(TXNC_SPEF)"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "parasitics estimated from global routing, no SPEF"
  } else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement, no SPEF"
  }
  puts "skew_schedule: $parasitics"

  # The reports below are parsed line by line. The constraints bound the
  # crossings between unrelated clocks by set_max_delay, so the warning
  # that they share no period is expected and is kept out of the reports.
  suppress_message STA 1010

  # ----------------------------------------------------------------------------
  # Routed offsets
  # ----------------------------------------------------------------------------

  lassign [::clock_arrival::measure clk_core] name registers means
  if {![dict size $means]} {
    error "no clk_core arrival at any register"
  }
  set mean [lindex [dict values $means] 0]
  puts [format "skew_schedule: mean register arrival of clk_core %.1f ps over %d registers" \
    [expr {1e12 * $mean}] [dict size $registers]]

  # Instances by name without escapes, as the table writes them
  set instances {}
  set macros {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    dict set instances $plain $inst
    if {[[$inst getMaster] isBlock]} {
      dict set macros $plain 1
    }
  }

  set pins {}
  dict for {name offset} $planned {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name  [string range $name [expr {$slash + 1}] end]
    if {![dict exists $instances $inst_name]} {
      fail "$name: instance not found"
      continue
    }
    set inst [dict get $instances $inst_name]
    if {[$inst findITerm $pin_name] eq "NULL"
        || [catch {sta::get_port_pin_error pin "[$inst getName]/$pin_name"} pin]} {
      fail "$name: pin not found"
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk_core]} {
      fail "$name: no clk_core arrival"
      continue
    }
    set routed [expr {1e12 * ([lindex [dict values [dict get $found clk_core]] 0] - $mean)}]
    dict set pins $name [dict create pin $pin routed $routed]
    puts [format "skew_schedule: %-56s planned %7.1f routed %7.1f ps" $name $offset $routed]
  }
  if {$failures} {
    error "stopped after $failures failures in the table"
  }

  # ----------------------------------------------------------------------------
  # Served paths
  # ----------------------------------------------------------------------------

  # Group of a pin in a report: a macro, the unit above a register (two
  # levels of hierarchy), or a port without its bit index
  proc group_of {name} {
    set name [string map {\\ {}} $name]
    set slash [string last / $name]
    if {$slash < 0} {
      return [regsub {\[[0-9]+\]$} $name {}]
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {[dict exists $::macros $inst]} {
      return $inst
    }
    set levels [split $inst /]
    switch [llength $levels] {
      1       {return [[ord::get_db_block] getName]}
      2       {return [lindex $levels 0]}
      default {return [join [lrange $levels 0 1] /]}
    }
  }

  # Worst setup path of each path group between two sets of pins, from a
  # summary timing report. Every line of the report must parse.
  set report_file [file rootname $output]_paths.rpt
  set report [open $report_file w]
  proc worst_paths {title from to} {
    sta::redirect_string_begin
    set stopped [catch {
      report_checks -path_delay max -format summary -group_path_count 1 -endpoint_path_count 1 \
        -from $from -to $to
    } message]
    set text [sta::redirect_string_end]
    if {$stopped} {
      error "report_checks stopped: $message"
    }
    puts $::report "$title\n$text"
    set paths {}
    foreach line [split $text \n] {
      if {[regexp {^\s*$|^-+$|^Startpoint\s+Endpoint\s+Slack$|^No paths found\.$} $line]} {
        continue
      }
      if {![regexp {^(\S+) \([^()]*\) (\S+) \([^()]*\)\s+(-?[0-9]+\.[0-9]+)$} $line -> start end slack]} {
        fail "unparsed report line: $line"
        continue
      }
      lappend paths [list $start $end [expr {$slack * $::time_scale}]]
    }
    return $paths
  }
  set time_scale [expr {[sta::unit_scale time] / 1e-12}]

  # Adds the worst paths of one report to a row of the pin. The balanced slack
  # moves the pin's clock to the mean register arrival and keeps every
  # other number of the report: a path launched at the pin loses its early
  # launch (slack plus offset), a path captured at it gains it back (slack
  # minus offset), and a path from the pin to its own checks is unchanged.
  # The derates and the pessimism removal are taken as they were built.
  proc add_rows {name paths start_group end_group shift} {
    if {![llength $paths]} {
      fail "$name: no path from $start_group to $end_group"
      return
    }
    foreach path $paths {
      lassign $path start end slack
      if {[group_of $start] ne $start_group || [group_of $end] ne $end_group} {
        fail "$name: report path $start to $end lies outside $start_group to $end_group"
        return
      }
      set balanced [expr {$slack + $shift}]
      set key [list $start_group $end_group]
      if {[dict exists $::rows $name $key]} {
        lassign [dict get $::rows $name $key] worst worst_balanced
        set slack    [expr {min($slack, $worst)}]
        set balanced [expr {min($balanced, $worst_balanced)}]
      }
      dict set ::rows $name $key [list $slack $balanced]
    }
  }

  set rows {}
  dict for {name measured} $pins {
    set pin    [dict get $measured pin]
    set routed [dict get $measured routed]
    set group  [group_of [sta::get_full_name $pin]]

    # Outputs that the pin launches and inputs that it checks
    set outputs {}
    set checked {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      switch -- [$edge role] {
        "Reg Clk to Q" {lappend outputs [$edge to_pin]}
        setup          {lappend checked [$edge to_pin]}
      }
    }
    $edges finish
    set outputs [lsort -unique $outputs]
    set checked [lsort -unique $checked]
    if {![llength $outputs] && ![llength $checked]} {
      fail "$name: launches no output and checks no input"
      continue
    }

    # Launched paths by end group, apart from those to the pin's own checks
    if {[llength $outputs]} {
      set ends {}
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {$end ni $checked} {
          dict lappend ends [group_of [sta::get_full_name $end]] $end
        }
      }
      dict for {end_group members} $ends {
        add_rows $name [worst_paths "$name: $group to $end_group" $pin $members] $group $end_group $routed
      }
    }

    # Captured paths by start group. A path launched at the pin itself
    # keeps its slack. Tie cells and open macro inputs are startpoints of
    # the fanin too, but carry no clock, so they are counted and left out.
    if {[llength $checked]} {
      set starts {}
      set untimed 0
      foreach start [get_fanin -to $checked -startpoints_only -flat] {
        if {$start eq $pin} {
          add_rows $name [worst_paths "$name: $group to $group" $pin $checked] $group $group 0.0
        } elseif {[$start is_top_level_port] || [sta::is_clock $start]} {
          dict lappend starts [group_of [sta::get_full_name $start]] $start
        } else {
          incr untimed
        }
      }
      if {$untimed} {
        puts "skew_schedule: $name: $untimed startpoints without a clock left out"
      }
      dict for {start_group members} $starts {
        add_rows $name [worst_paths "$name: $start_group to $group" $members $checked] \
          $start_group $group [expr {-$routed}]
      }
    }
    if {![dict exists $rows $name]} {
      fail "$name: serves no timed path"
    }
  }
  close $report
  if {$failures} {
    error "$failures failures in the served paths, report in $report_file"
  }

  # ----------------------------------------------------------------------------
  # Table
  # ----------------------------------------------------------------------------

  set file [open $output w]
  puts $file $header
  puts $file "# planned offsets are those of constraints/skew_plan.csv, the clock tree hook's input, and the other columns were written by scripts/skew_schedule.tcl from $::env(TXNC_ODB) at the slow corner with $parasitics"
  dict for {name measured} $pins {
    set routed [format %.1f [dict get $measured routed]]
    foreach key [lsort [dict keys [dict get $rows $name]]] {
      lassign [dict get $rows $name $key] slack balanced
      puts $file [join [list $name [dict get $planned $name] $routed {*}$key \
        [format %.1f $slack] [format %.1f $balanced]] ,]
    }
  }
  close $file
  puts "skew_schedule: [dict size $pins] pins written to $output, paths in $report_file"
} message]

if {$stopped} {
  puts "SKEW_SCHEDULE FAIL: $message"
  exit 1
}
if {$failures} {
  puts "SKEW_SCHEDULE FAIL ($failures failures)"
  exit 1
}
puts "SKEW_SCHEDULE PASS"
exit 0
