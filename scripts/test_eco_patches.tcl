# ==============================================================================
# test_eco_patches.tcl : the patch reader of flow/eco_access.tcl on two DEFs
# ==============================================================================

# Runs in tclsh, without a database: takes the procedure held_shapes from
# flow/eco_access.tcl as it stands, gives it a block with no wired nets and a
# write_def that copies a case file, and reads
#   tests/cases/eco_held_patches.def          must give 1 M2 and 1 M1 patch
#                                             (the touched net's patch and the
#                                             M3 patch are not held)
#   tests/cases/eco_held_patches_spoiled.def  must stop with "cannot read the
#                                             patch" on its masked line
# Exits 1 if either case goes otherwise, or if the procedure is not found.

set root [file normalize [file join [file dirname [info script]] ..]]
set channel [open [file join $root flow/eco_access.tcl] r]
set source [read $channel]
close $channel
set start [string first "proc held_shapes " $source]
if {$start < 0} {
  puts "FAIL: proc held_shapes not found in flow/eco_access.tcl"
  exit 1
}
set end [expr {$start + 1}]
while {$end < [string length $source]} {
  set end [string first "\n\}\n" $source $end]
  if {$end < 0} {
    puts "FAIL: end of proc held_shapes not found"
    exit 1
  }
  set text [string range $source $start [expr {$end + 2}]]
  if {[info complete $text]} {
    break
  }
  incr end
}
eval $text

# Stand-ins for the database calls that the procedure makes
namespace eval ord {
  proc get_db_tech {} { return stub_tech }
}
namespace eval odb {
  proc dbWireDecoder {} { return stub_decoder }
}
proc stub_tech {method args} { return "layer_[lindex $args 0]" }
proc stub_block {method args} {
  switch -- $method {
    getNets { return {} }
    getDbUnitsPerMicron { return 4000 }
    default { error "stub_block: $method not stubbed" }
  }
}
proc write_def {path} { file copy -force $::case $path }
set ::env(RESULTS_DIR) [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
  eco_patches_[pid]]
file mkdir $::env(RESULTS_DIR)

set failed 0
set touched [dict create touched_net 1]

set ::case [file join $root tests/cases/eco_held_patches.def]
if {[catch {held_shapes stub_block $touched} result]} {
  puts "FAIL: eco_held_patches.def stopped the reader: $result"
  incr failed
} else {
  lassign $result m2 m1
  # Boxes in database units: DEF units of 1/1000 um, the database 1/4000 um
  set want_m2 {{358360 419184 358452 419256}}
  set want_m1 {{357732 431064 357824 431136}}
  if {$m2 eq $want_m2 && $m1 eq $want_m1} {
    puts "pass: eco_held_patches.def gives M2 $m2 and M1 $m1"
  } else {
    puts "FAIL: eco_held_patches.def gives M2 {$m2} and M1 {$m1}, expected {$want_m2} and {$want_m1}"
    incr failed
  }
}

set ::case [file join $root tests/cases/eco_held_patches_spoiled.def]
if {[catch {held_shapes stub_block $touched} result]} {
  if {[string match "eco: cannot read the patch of net held_net:*MASK 2*" $result]} {
    puts "pass: eco_held_patches_spoiled.def stops the reader: $result"
  } else {
    puts "FAIL: eco_held_patches_spoiled.def stopped the reader for another reason: $result"
    incr failed
  }
} else {
  puts "FAIL: eco_held_patches_spoiled.def was read: $result"
  incr failed
}

file delete -force $::env(RESULTS_DIR)
exit [expr {$failed ? 1 : 0}]
