# ==============================================================================
# eco_pins_blocked.tcl : hold buffers the router cannot reach
# ==============================================================================

# Sourced by the route phase of flow/eco.tcl through TXNC_SPOIL. Every cell
# whose output net lost its wire in the repair gets routing blockages on M1
# to M3 over its outline, so its pins have no access and the phase must end
# with an error.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set blocked 0
foreach inst [$block getInsts] {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || [$output isSpecial] || [$output getWire] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr blocked
}
puts "spoiled: $blocked cells blocked on M1 to M3"
