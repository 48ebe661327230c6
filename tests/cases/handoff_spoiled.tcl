# ==============================================================================
# handoff_spoiled.tcl : spoiled copies of the abstract and slow models
# ==============================================================================

# Sourced by scripts/handoff_check.tcl once the views are named. The first
# signal pin of the abstract moves 0.1 um east, and every setup value of
# the slow model and every clock-to-output of its early view grow by
# 20 ps, so the pin, label and timing checks must all fail.

set channel [open [dict get $views lef]]
set text [read $channel]
close $channel
set start [string first "    USE SIGNAL ;" $text]
if {$start < 0 || ![regexp -start $start -indices {RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)} $text -> left right]} {
  error "handoff_spoiled: no signal pin in [dict get $views lef]"
}
set moved_right [format %.3f [expr {[string range $text {*}$right] + 0.1}]]
set moved_left  [format %.3f [expr {[string range $text {*}$left] + 0.1}]]
set text [string replace $text {*}$right $moved_right]
set text [string replace $text {*}$left $moved_left]
set channel [open $work/spoiled.lef w]
puts -nonewline $channel $text
close $channel
dict set views lef $work/spoiled.lef

set channel [open [dict get $views lib,slow]]
set text [read $channel]
close $channel
set shifted 0
set start 0
while {[set start [string first "timing_type : setup_rising" $text $start]] >= 0} {
  set next [string first "timing_type" $text [expr {$start + 1}]]
  foreach table {rise_constraint fall_constraint} {
    set block [string first $table $text $start]
    if {$block < 0 || ($next >= 0 && $block > $next) || ![regexp -start $block -indices {values\("([-\d.]+)"\)} $text -> value]} {
      continue
    }
    set longer [format %.5f [expr {[string range $text {*}$value] + 20.0}]]
    set text [string replace $text {*}$value $longer]
    incr shifted
  }
  incr start
}
if {!$shifted} {
  error "handoff_spoiled: no setup arc in [dict get $views lib,slow]"
}
set channel [open $work/spoiled_slow.lib w]
puts -nonewline $channel $text
close $channel
dict set views lib,slow $work/spoiled_slow.lib

# The early view of the slow corner: every early clock-to-output, rise
# and fall, grows by 20 ps, so every early figure of the slow corner must
# fail
set channel [open [dict get $views early,slow]]
set text [read $channel]
close $channel
set shifted 0
set start 0
while {[set start [string first "timing_type : rising_edge" $text $start]] >= 0} {
  set next [string first "timing()" $text $start]
  foreach table {cell_rise cell_fall} {
    set block [string first $table $text $start]
    if {$block < 0 || ($next >= 0 && $block > $next) ||
        ![regexp -start $block -indices {values\("([-\d.,]+)"\)} $text -> values]} {
      continue
    }
    set longer [join [lmap value [split [string range $text {*}$values] ,] {format %.5f [expr {$value + 20.0}]}] ,]
    set text [string replace $text {*}$values $longer]
    incr shifted
  }
  incr start
}
if {!$shifted} {
  error "handoff_spoiled: no clock-to-output arc in [dict get $views early,slow]"
}
set channel [open $work/spoiled_slow_early.lib w]
puts -nonewline $channel $text
close $channel
dict set views early,slow $work/spoiled_slow_early.lib
