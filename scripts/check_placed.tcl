# ==============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ==============================================================================

# Runs once for each mode (TXNC_MODE) on the database in TXNC_ODB

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db $::env(TXNC_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slow corner views of every flavour and of the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*]] {
  read_liberty $lib
}
foreach master {fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$master.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning while the constraints are read counts, an unmatched name
# above all
set mode $::env(TXNC_MODE)
sta::redirect_string_begin
set code [catch {read_sdc constraints/$mode.sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$code} {
  fail "constraints/$mode.sdc: $message"
}
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraints/$mode.sdc: $line"
  }
}

# The four resets are the asynchronous inputs, bounded by set_max_delay
# alone
set asynchronous {rst_core_n rst_smp_n rst_fh_n rst_apb_n}

# OpenSTA passes no clock through an ICG whose SE is held at 1, so in the
# shift mode the registers behind the clock gates launch nothing, and what
# they feed shows as unconstrained. Sign-off times them. Such an endpoint
# is excused when its own register, or every register in its fan-in, is
# clocked from an ICG.
proc driver_of {net} {
  while {$net ne "NULL"} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  set gate [driver_of [$clock getNet]]
  return [expr {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]}]
}
proc behind_clock_gate {name} {
  if {[llength [set endpoint [get_ports -quiet $name]]] == 0} {
    set endpoint [get_pins $name]
    if {[gated_register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]]} {
      return 1
    }
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      return 0
    }
    if {![gated_register [sta::sta_to_db_inst [get_cells -of_objects $start]]]} {
      return 0
    }
  }
  return 1
}

# Unconstrained endpoints, unclocked registers, loops and the like
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {[regexp {missing set_input_delay} [lindex $problem 0]] && $object in $asynchronous} {
      continue
    }
    if {$mode eq "shift" && [regexp {unconstrained endpoints} [lindex $problem 0]] &&
        [behind_clock_gate $object]} {
      incr excused
      continue
    }
    lappend objects $object
  }
  if {[llength $objects]} {
    fail "$mode: [lindex $problem 0] [llength $objects] left: [lrange $objects 0 9]"
  }
}
if {[info exists excused]} {
  puts "check_placed $mode: $excused endpoints behind clock gates left to sign-off"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros found, 7 expected"
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$floating > 10} {
  fail "$floating supply pins have no net"
}

# The platform gives M8 and M9 no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_placed $mode: $failures failures"
  exit 1
}
puts "check_placed $mode: clean"
