# ==============================================================================
# handoff_check.tcl : read-back of the hand-off views
# ==============================================================================

# Run in OpenROAD from the top of the checkout. TXNC_HANDOFF is the folder
# of views, TXNC_WORK a scratch folder. The timing sessions run in OpenSTA,
# one view and one corner each. TXNC_SPOIL, if set, is sourced once the
# names of the views are known and may point them at spoiled copies.

set handoff   $::env(TXNC_HANDOFF)
set work      $::env(TXNC_WORK)
set design    $::env(DESIGN_NAME)
set tolerance 5.0
file mkdir $work

set views [dict create \
  lef        $handoff/$design.lef \
  gds        $handoff/$design.gds \
  netlist    $handoff/$design.v \
  lib,slow   $handoff/${design}_slow.lib \
  lib,fast   $handoff/${design}_fast.lib \
  early,slow $handoff/${design}_slow_early.lib \
  early,fast $handoff/${design}_fast_early.lib \
  spef,slow  $handoff/${design}_slow.spef \
  spef,fast  $handoff/${design}_fast.spef \
  model,slow $handoff/model/${design}_model_slow.sdc \
  model,fast $handoff/model/${design}_model_fast.sdc]
foreach mode {func shift} {
  foreach corner {slow fast} {
    dict set views sdc,$mode,$corner $handoff/${design}_${mode}_$corner.sdc
  }
}

if {[info exists ::env(TXNC_SPOIL)]} {
  source $::env(TXNC_SPOIL)
}

set failures 0
proc result {name value limit passed} {
  puts [format "%-44s %-52s %-16s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failures
  }
}

foreach {key file} $views {
  if {![file readable $file]} {
    result "view $key" "missing: $file" "present" 0
  }
}
if {$failures} {
  puts "HANDOFF_CHECK FAIL ($failures failures)"
  exit 1
}

# ------------------------------------------------------------------------------
# Abstract against layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef [dict get $views lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result "abstract" "no macro $design in [dict get $views lef]" "read" 0
  puts "HANDOFF_CHECK FAIL ($failures failures)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Pin shapes of the abstract as {layer left bottom right top} by pin
set lef_shapes {}
set lef_signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_signals $name
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes [list [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $name
    }
  }
}
set lef_size [list [um [$master getWidth]] [um [$master getHeight]]]
set lef_signals [lsort -unique $lef_signals]

set technology $::env(KLAYOUT_TECH_FILE)
if {[catch {exec $::env(PYTHON_EXE) scripts/handoff_gds_pins.py [dict get $views gds] $technology} gds_text]} {
  result "layout pins" "not read: [lindex [split $gds_text \n] end]" "read" 0
  set gds_text ""
}
set gds_shapes {}
set gds_labels {}
set gds_size ""
foreach line [split $gds_text \n] {
  switch -- [lindex $line 0] {
    shape   { dict set gds_shapes [lrange $line 1 end] 1 }
    label   { lappend gds_labels [lrange $line 1 end] }
    outline { set gds_size [list [format %.3f [expr {[lindex $line 4] - [lindex $line 2]}]] \
                                 [format %.3f [expr {[lindex $line 5] - [lindex $line 3]}]]] }
  }
}

result "outline" "LEF $lef_size, GDS $gds_size" "equal" [expr {$lef_size eq $gds_size}]

set only_lef {}
foreach shape [dict keys $lef_shapes] {
  if {![dict exists $gds_shapes $shape]} {
    lappend only_lef $shape
  }
}
set only_gds {}
foreach shape [dict keys $gds_shapes] {
  if {![dict exists $lef_shapes $shape]} {
    lappend only_gds $shape
  }
}
result "pin shapes" "[dict size $lef_shapes] in LEF, [dict size $gds_shapes] in GDS" "same set" \
  [expr {[dict size $lef_shapes] > 0 && ![llength $only_lef] && ![llength $only_gds]}]
foreach shape [lrange $only_lef 0 4] {
  puts "  only in LEF: [dict get $lef_shapes $shape] $shape"
}
foreach shape [lrange $only_gds 0 4] {
  puts "  only in GDS: $shape"
}

# Every label must stand on a shape of its own pin and layer, and every
# signal pin of the abstract must carry one
set misplaced {}
set labelled {}
foreach label $gds_labels {
  lassign $label layer name x y
  set found 0
  dict for {shape names} $lef_shapes {
    lassign $shape shape_layer left bottom right top
    if {$shape_layer eq $layer && $name in $names &&
        $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set found 1
      break
    }
  }
  if {$found} {
    dict set labelled $name 1
  } else {
    lappend misplaced "$name on $layer at $x $y"
  }
}
set unlabelled {}
foreach name $lef_signals {
  if {![dict exists $labelled $name]} {
    lappend unlabelled $name
  }
}
result "pin labels" "[llength $gds_labels] labels, [llength $misplaced] off their pin" "all on pin" \
  [expr {[llength $gds_labels] > 0 && ![llength $misplaced]}]
foreach text [lrange $misplaced 0 4] {
  puts "  $text"
}
result "signal pins named in GDS" "[llength $unlabelled] of [llength $lef_signals] without a label" "none" \
  [expr {[llength $lef_signals] > 0 && ![llength $unlabelled]}]

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

foreach {kind suffix} {lib "" early _early} {
  foreach corner {slow fast} {
    set library [dict get $views $kind,$corner]
    set name ${design}_$corner$suffix
    if {[catch {read_liberty $library} message]} {
      result "model $name" "not read: $message" "read" 0
      continue
    }
    set cell [lindex [get_lib_cells $name/$design] 0]
    if {$cell eq ""} {
      result "model $name" "no cell $name/$design" "read" 0
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $name/$design/*] {
      lappend pins [get_name $pin]
    }
    set missing {}
    foreach signal $lef_signals {
      if {$signal ni $pins} {
        lappend missing $signal
      }
    }
    result "model $name pins" "[llength $pins] pins, [llength $missing] LEF pins missing" "none missing" \
      [expr {![llength $missing]}]
  }
}

# ------------------------------------------------------------------------------
# Standalone constraints
# ------------------------------------------------------------------------------

# A fresh session reads each file on the netlist, and any warning or error
# between the markers counts against it
proc session {name arguments} {
  foreach {key value} $arguments {
    set ::env($key) $value
  }
  set log [file join $::work $name.log]
  set code [catch {exec sta -no_splash -threads 4 -exit scripts/handoff_timing.tcl >& $log}]
  foreach {key value} $arguments {
    unset ::env($key)
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [list $code $text]
}

foreach mode {func shift} {
  foreach corner {slow fast} {
    set file [dict get $views sdc,$mode,$corner]
    lassign [session sdc_${mode}_$corner [list TXNC_VIEW sdc TXNC_CORNER $corner \
      TXNC_SDC $file TXNC_NETLIST [dict get $views netlist]]] code text
    set read ""
    regexp {read_sdc begins\n(.*)handoff_timing: read_sdc ends} $text -> read
    set complaints [regexp -all -line {^(\[?Warning|\[?WARNING|\[?Error|\[?ERROR)} $read]
    result "[file tail $file] read-back" "$complaints warnings or errors" "none" \
      [expr {$code == 0 && [string match "*read_sdc ends*" $text] && $complaints == 0}]
  }
}

# ------------------------------------------------------------------------------
# Models against flat timing
# ------------------------------------------------------------------------------

set table {}
foreach corner {slow fast} {
  foreach view {flat model} {
    lassign [session ${view}_$corner [list TXNC_VIEW $view TXNC_CORNER $corner \
      TXNC_SDC [dict get $views model,$corner] TXNC_NETLIST [dict get $views netlist] \
      TXNC_SPEF [dict get $views spef,$corner] TXNC_LIB [dict get $views lib,$corner] \
      TXNC_EARLY_LIB [dict get $views early,$corner]]] code text
    if {$code} {
      result "$view timing $corner" "session failed, see $work/${view}_$corner.log" "runs" 0
      continue
    }
    foreach line [split $text \n] {
      if {[lindex $line 0] eq "figure"} {
        lassign $line - kind clock label value
        dict set table [list $corner $kind $clock $label] $view $value
      }
    }
  }
}

puts ""
puts [format "%-6s %-6s %-10s %-44s %10s %10s %8s" Corner Figure Clock Ports "Flat (ps)" "Model (ps)" "Diff"]
set compared 0
set outside 0
dict for {key values} $table {
  lassign $key corner kind clock label
  set flat  [expr {[dict exists $values flat]  ? [dict get $values flat]  : "none"}]
  set model [expr {[dict exists $values model] ? [dict get $values model] : "none"}]
  if {$flat eq "none" || $model eq "none"} {
    puts [format "%-6s %-6s %-10s %-44s %10s %10s %8s  FAIL, not timed" $corner $kind $clock $label $flat $model -]
    continue
  }
  set difference [expr {$model - $flat}]
  set passed [expr {abs($difference) <= $tolerance}]
  puts [format "%-6s %-6s %-10s %-44s %10.2f %10.2f %+8.2f  %s" $corner $kind $clock $label \
    $flat $model $difference [expr {$passed ? "" : "FAIL"}]]
  incr compared
  if {!$passed} {
    incr outside
  }
}
result "models against flat timing" "$outside of $compared figures outside $tolerance ps" "none outside" \
  [expr {$compared > 0 && $compared == [dict size $table] && $outside == 0}]

if {$failures} {
  puts "HANDOFF_CHECK FAIL ($failures failures)"
  exit 1
}
puts "HANDOFF_CHECK PASS"
exit 0
