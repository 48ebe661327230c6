# ==============================================================================
# pin_table.tcl : placed pin ranges by interface and edge
# ==============================================================================

# Run in OpenROAD on the database named by TXNC_ODB. Positions are pin
# centres in um from the lower-left corner of the die, along the edge.

read_db $::env(TXNC_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Interfaces in the order of flow/pins.tcl
set interfaces {
  "fhi_data[0:65]"        {fhi_data\[([0-9]|[1-5][0-9]|6[0-5])\]}
  "fhi_data[66:131]"      {fhi_data\[(6[6-9]|[7-9][0-9]|1[0-2][0-9]|13[01])\]}
  "fhi_data[132:197]"     {fhi_data\[(13[2-9]|1[4-8][0-9]|19[0-7])\]}
  "fhi_data[198:263]"     {fhi_data\[(19[89]|2[0-5][0-9]|26[0-3])\]}
  "clk_fh, rst_fh_n"      {clk_fh|rst_fh_n}
  "txref_*"               {txref_.*}
  "fho_data[0:65]"        {fho_data\[([0-9]|[1-5][0-9]|6[0-5])\]}
  "fho_data[66:131]"      {fho_data\[(6[6-9]|[7-9][0-9]|1[0-2][0-9]|13[01])\]}
  "fho_data[132:197]"     {fho_data\[(13[2-9]|1[4-8][0-9]|19[0-7])\]}
  "fho_data[198:263]"     {fho_data\[(19[89]|2[0-5][0-9]|26[0-3])\]}
  "clk_smp, rst_smp_n"    {clk_smp|rst_smp_n}
  "rx_*"                  {rx_.*}
  "rxc_*"                 {rxc_.*}
  "apb_*, irq, clocks"    {apb_.*|irq|clk_core|rst_core_n|clk_apb|rst_apb_n}
  "scan_*"                {scan_.*}
}

# Edge, layer and position along the edge of every placed signal pin
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group other
  foreach {label pattern} $interfaces {
    if {[regexp "^($pattern)\$" $name]} {
      set group $label
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      set key [list $group $edge [[$box getTechLayer] getName]]
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] low high count
        dict set rows $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] [incr count]]
      } else {
        dict set rows $key [list $along $along 1]
      }
    }
  }
}

puts [format "%-22s %-6s %-6s %10s %10s %6s" Ports Edge Layer "From (um)" "To (um)" Pins]
foreach {label pattern} [concat $interfaces {other {}}] {
  set found 0
  dict for {key range} $rows {
    lassign $key group edge layer
    if {$group ne $label} {
      continue
    }
    lassign $range low high count
    puts [format "%-22s %-6s %-6s %10.3f %10.3f %6d" $label $edge $layer \
      [expr {$low / $dbu}] [expr {$high / $dbu}] $count]
    set found 1
  }
  if {!$found && $label ne "other"} {
    puts [format "%-22s %-6s" $label "none"]
  }
}

# ------------------------------------------------------------------------------
# Fronthaul alignment
# ------------------------------------------------------------------------------

# Copies abut only where bit k leaves one copy at the height at which it
# enters the next
set worst 0
set misaligned 0
for {set bit 0} {$bit < 264} {incr bit} {
  set heights {}
  foreach name [list "fhi_data\[$bit\]" "fho_data\[$bit\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      error "pin_table: no placed pin $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set offset [expr {abs([lindex $heights 0] - [lindex $heights 1])}]
  set worst [expr {max($worst, $offset)}]
  if {$offset > 0} {
    incr misaligned
  }
}
puts [format "fronthaul bits at unequal heights: %d of 264, largest offset %.3f um" $misaligned $worst]
