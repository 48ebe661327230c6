# ==============================================================================
# macros.tcl : SRAM and register file placement from the data flow
# ==============================================================================

# Every kit macro has its pins on the west edge (M4), so each stands at R0
# (pins west) or MY (pins east) and is never turned. Positions count from
# the core edges, so they follow the core size.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro pins land on M4 tracks when y is a multiple of the M4 pitch
set ::macro_track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
proc below {y} { return [expr {floor($y / $::macro_track + 1e-6) * $::macro_track}] }
proc above {y} { return [expr {ceil($y / $::macro_track - 1e-6) * $::macro_track}] }

# Margins (um)
set edge_column   20.0
set basis_channel 20.0
set macro_gap      4.0
set pin_channel   12.0
set stack_channel  4.0

# Each role is one kit master under one unit, found by query
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no $master instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macros: %-32s %-20s %-2s at %8.3f %8.3f" \
    [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

lassign [find_macros fakeram_256x128 u_capture/*] basis_a basis_b
lassign [find_macros fakeram_256x64 u_capture/*] outrx_a outrx_b
set model_matrix  [lindex [find_macros fakeregfile_128x64 u_rls/*] 0]
set filter_matrix [lindex [find_macros fakeregfile_64x64 u_rls/*] 0]
set delay_line    [lindex [find_macros fakeram7_256x32 u_datapath/*] 0]

# ------------------------------------------------------------------------------
# Basis banks, north edge west of centre
# ------------------------------------------------------------------------------

# Pins face each other across a channel that holds the shared write
# register and the read registers of both banks
lassign [size_of $basis_a] basis_width basis_height
set basis_y   [below [expr {$core_top - $basis_height}]]
set basis_a_x [expr {$core_left + $edge_column}]
set basis_b_x [expr {$basis_a_x + $basis_width + $basis_channel}]
place $basis_a $basis_a_x $basis_y MY
place $basis_b $basis_b_x $basis_y R0

# ------------------------------------------------------------------------------
# Output and receive banks, stacked on the north edge east of centre
# ------------------------------------------------------------------------------

# Pins west, towards the engine and the capture logic. The east column
# stays free for the fronthaul stage-two registers. The two banks keep a
# channel of both row halos between them, because with the banks abutted
# the router left a spacing marker on the seam at the lower bank's top pin.
lassign [size_of $outrx_a] outrx_width outrx_height
set outrx_x [expr {$core_right - $edge_column - $outrx_width}]
set outrx_y [below [expr {$core_top - $outrx_height}]]
place $outrx_a $outrx_x $outrx_y R0
place $outrx_b $outrx_x [below [expr {$outrx_y - $outrx_height - $stack_channel}]] R0

# ------------------------------------------------------------------------------
# Inverse-correlation macros, north edge inside the engine
# ------------------------------------------------------------------------------

# The model matrix stands beside basis bank B with pins east, the filter
# matrix keeps a pin channel from the output banks with pins west, and the
# engine logic lies between the two.
lassign [size_of $model_matrix] model_width model_height
lassign [size_of $filter_matrix] filter_width filter_height
set model_x  [expr {$basis_b_x + $basis_width + $macro_gap}]
set filter_x [expr {$outrx_x - $pin_channel - $filter_width}]
place $model_matrix  $model_x  [below [expr {$core_top - $model_height}]]  MY
place $filter_matrix $filter_x [below [expr {$core_top - $filter_height}]] R0

# ------------------------------------------------------------------------------
# Delay line, south-west corner
# ------------------------------------------------------------------------------

# Pins east towards the NCO, and clear of the west column so that the rows
# beside it keep their taps
place $delay_line [expr {$core_left + $edge_column}] [above $core_bottom] MY
