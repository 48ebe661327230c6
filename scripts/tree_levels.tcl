# ==============================================================================
# tree_levels.tcl : clk_core arrival at each level of the built tree
# ==============================================================================

# TXNC_ODB names the database and TXNC_SPEF its extracted parasitics at the
# slow corner. Prints the clock path, stage by stage, of the latest and the
# earliest register and of the register nearest the mean, free and gated,
# for comparison with the level budget (Clocking and Resets, section 1.2).

foreach name {TXNC_ODB TXNC_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "TREE_LEVELS FAIL: $name not given or missing"
    exit 1
  }
}

read_db $::env(TXNC_ODB)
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
read_spef $::env(TXNC_SPEF)

# Registers by arrival, each marked free or gated
lassign [::clock_arrival::measure clk_core] name registers means
if {![dict size $means]} {
  puts "TREE_LEVELS FAIL: no clk_core arrival"
  exit 1
}
set mean [lindex [dict values $means] 0]
proc gated {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}
set ranked {}
dict for {pin corners} $registers {
  lappend ranked [list [lindex [dict values $corners] 0] $pin]
}
set ranked [lsort -real -index 0 $ranked]
set picks [list latest [lindex $ranked end 1] earliest [lindex $ranked 0 1]]
foreach kind {0 1} label {free gated} {
  set best ""
  foreach entry $ranked {
    lassign $entry time pin
    if {[gated $pin] == $kind && ($best eq "" || abs($time - $mean) < $best_off)} {
      set best $pin
      set best_off [expr {abs($time - $mean)}]
    }
    if {$best ne "" && $best_off < 1e-12} {
      break
    }
  }
  lappend picks "$label register nearest the mean" $best
}

puts [format "mean register arrival of clk_core %.1f ps over %d registers, slow corner" \
  [expr {$mean * 1e12}] [llength $ranked]]
foreach {label pin} $picks {
  puts "\n=== $label: [sta::get_full_name $pin]"
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  if {![$paths has_next]} {
    puts "TREE_LEVELS FAIL: no clock path to [sta::get_full_name $pin]"
    exit 1
  }
  set path [$paths next]
  $paths finish
  foreach stage_pin [$path pins] {
    set found [::clock_arrival::at_vertex [lindex [$stage_pin vertices] 0] rise]
    if {![dict exists $found clk_core slow]} {
      puts "TREE_LEVELS FAIL: no clk_core arrival at [sta::get_full_name $stage_pin]"
      exit 1
    }
    set cell ""
    set instance [$stage_pin instance]
    if {$instance ne "NULL" && $instance ne ""} {
      set cell [[$instance cell] name]
    }
    puts [format "  %8.1f ps  %-70s %s" [expr {[dict get $found clk_core slow] * 1e12}] \
      [sta::get_full_name $stage_pin] $cell]
  }
}
puts "\nTREE_LEVELS DONE"
