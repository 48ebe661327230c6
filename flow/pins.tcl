# ==============================================================================
# pins.tcl : pin sides and ranges by interface
# ==============================================================================

# Ranges follow the placed macros, so that no pin on the north edge lands
# above a macro and the fronthaul pins span the macro band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set edge_column 20.0

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Bus bits in index order, so that bit k of fhi_data and fho_data face
# each other across the block
proc bus {name} {
  set bits [ports [list "$name\\\[*\\\]"]]
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> i
    regexp {\[(\d+)\]} $b -> j
    expr {$i - $j}
  }}} $bits]
}

# Boxes (um) of the instances of a kit master, west to east
proc boxes_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 902 "no instance of $master"
  }
  return [lsort -real -index 0 $boxes]
}

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

lassign [lindex [boxes_of fakeram_256x128] 0] - band_bottom
lassign [lindex [boxes_of fakeregfile_128x64] 0] - - model_right
lassign [lindex [boxes_of fakeregfile_64x64] 0] filter_left
lassign [lindex [boxes_of fakeram7_256x32] 0] - - delay_right

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Fronthaul in across the macro band, its clock and reset just below. The
# placer takes at most 200 pins in one ordered group, so the bus goes in
# four groups, each in its own quarter of the band.
set quarter [expr {($core_top - $band_bottom) / 4.0}]
proc fronthaul {edge name} {
  upvar quarter quarter band_bottom band_bottom
  set bits [bus $name]
  for {set part 0} {$part < 4} {incr part} {
    set from [expr {$band_bottom + $part * $quarter}]
    set_io_pin_constraint -region [span $edge $from [expr {$from + $quarter}]] \
      -pin_names [lrange $bits [expr {$part * 66}] [expr {$part * 66 + 65}]] -group -order
  }
}
fronthaul left fhi_data
set_io_pin_constraint -region [span left [expr {$band_bottom - 8.0}] $band_bottom] \
  -pin_names {clk_fh rst_fh_n}

# Transmit reference in the south half, beside the sample FIFO
set_io_pin_constraint -region [span left [expr {$core_bottom + 4.0}] [expr {$band_bottom - 12.0}]] \
  -pin_names [ports {txref_*}]

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

fronthaul right fho_data

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Sample clock and reset near the west corner, the receive stream east of
# the delay line, the cleaned stream at the east end of the datapath
set_io_pin_constraint -region [span bottom $core_left [expr {$core_left + $edge_column}]] \
  -pin_names {clk_smp rst_smp_n}
set_io_pin_constraint -region [span bottom [expr {$delay_right + 4.0}] [expr {$delay_right + 60.0}]] \
  -pin_names [ports {rx_*}]
set_io_pin_constraint -region [span bottom [expr {$core_right - 80.0}] [expr {$core_right - 10.0}]] \
  -pin_names [ports {rxc_*}]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# APB, interrupt, core and APB clocks and resets over the engine, between
# the two inverse-correlation macros
set_io_pin_constraint -region [span top [expr {$model_right + 2.0}] [expr {$filter_left - 2.0}]] \
  -pin_names [ports {apb_* irq rst_core_n clk_apb rst_apb_n}]

# The core clock enters above the centre of the registers, as far as the
# range allows, because its wire from the pin to the tree root adds to
# every register's insertion delay (about 100 ps over 134 um in a trial
# with the pin at the east end of the range)
set sum_x 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set sum_x [expr {$sum_x + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
    incr registers
  }
}
set clock_x [expr {$sum_x / $registers / $dbu}]
set clock_x [expr {max($model_right + 4.0, min($filter_left - 4.0, $clock_x))}]
set_io_pin_constraint -region [span top [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}]] \
  -pin_names {clk_core}

# Scan over the west column
set_io_pin_constraint -region [span top $core_left [expr {$core_left + $edge_column}]] \
  -pin_names [ports {scan_en scan_in* scan_out*}]
