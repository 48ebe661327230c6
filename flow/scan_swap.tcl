# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==============================================================================

# DFFHQNxN becomes SDFHxN of the same flavour. Both give QN = !D, so the
# function is unchanged. The reset synchronizer flops have an asynchronous
# reset and no scan twin, and both stages of every two-flop synchronizer stay
# out of the chains. SI is connected by scan_stitch.tcl.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer flops. Synthesis renames a second stage after the output it
# drives (q, rst_out), and merges its synchronous clear into the gate ahead
# of it, so second stages are found from the first: every flop whose D is
# reached from a sync_stage1 output through at most two gates.
proc synchronizer_loads {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$load getName]
    } elseif {$depth > 0 && ![regexp {DFF|SDF|ICG} [[$load getMaster] getName]]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[synchronizer_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set synchronizer {}
foreach inst [$block getInsts] {
  if {![regexp {sync_stage1} [$inst getName]]} {
    continue
  }
  dict set synchronizer [$inst getName] 1
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach name [synchronizer_loads [$output getNet] 2] {
    dict set synchronizer $name 1
  }
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizer $name]} {
    incr kept
    continue
  }

  # Connections of the old flop
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # Scan flop in its place
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
