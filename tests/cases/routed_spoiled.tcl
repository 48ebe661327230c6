# ==============================================================================
# routed_spoiled.tcl : a routed database damaged for check_routed
# ==============================================================================

# Each change breaks one clock, area or threshold target, and
# check_routed.tcl must report every one of them. The database is changed
# here, because the check reads the Liberty views afterwards, and the skew
# schedule is swapped for a spoiled copy that the check reads later.

set ::env(TXNC_SKEW_SCHEDULE) tests/cases/skew_schedule_spoiled.csv

set block [ord::get_db_block]
set db    [ord::get_db]
set root  [[$block findBTerm clk_core] getNet]

# Model matrix read clock moved from its early tap to the clock port
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set rclk [$inst findITerm rclk]
    $rclk disconnect
    $rclk connect $root
  }
}

# One datapath register clocked through twenty more buffers
foreach inst [$block getInsts] {
  if {[string match u_datapath/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock [$flop findITerm CLK]
set net   [$clock getNet]
lassign [$flop getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 20} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master spoiled_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block spoiled_clock_delay_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set net $delayed
}
$clock disconnect
$clock connect $net

# Logic gates moved from RVT to SLVT, buffers and flops left alone so that
# the tree keeps its arrivals
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(BUF|INV|HB|SDF|DFF|ICG|TAP)} $name]} {
    continue
  }
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL faster]} {
    set master [$db findMaster $faster]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

# Unplaced buffers under hold repair names, a tenth of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set buffer_master [$db findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
for {set count 0} {$count * $buffer_area < 0.1 * $cell_area} {incr count} {
  odb::dbInst_create $block $buffer_master hold[expr {900000 + $count}]
}
