# ==============================================================================
# handoff_views.tcl : timing model of one corner, and the abstract
# ==============================================================================

# TXNC_ODB and TXNC_SPEF give the routed design, TXNC_SDC its standalone
# constraints for the models and TXNC_CORNER the corner. TXNC_LIB names the
# model to write, TXNC_EARLY_LIB, if set, its early view (see
# scripts/handoff_early_lib.py) and TXNC_LEF, if set, the abstract.

set corner $::env(TXNC_CORNER)
set design $::env(DESIGN_NAME)

set library_list [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_list)]} {
  error "handoff_views: $library_list is not set"
}
foreach library $::env($library_list) {
  read_liberty $library
}

read_db   $::env(TXNC_ODB)
read_spef $::env(TXNC_SPEF)
read_sdc  $::env(TXNC_SDC)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model carries the insertion delay of each clock, so the top adds only
# its own latency up to the clock port
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TXNC_LIB)

# ------------------------------------------------------------------------------
# Early view
# ------------------------------------------------------------------------------

# The model's clock-to-output is the late arrival of each port and edge.
# The early view moves each of those tables to the early arrival, measured
# here as the model measures the late one: without derates, port delays or
# port loads, each clock against itself, launched at time 0.
if {[info exists ::env(TXNC_EARLY_LIB)]} {
  unset_timing_derate
  set_load 0 [all_outputs]
  unset_output_delay [all_outputs]
  set arrivals {}
  foreach clock [all_clocks] {
    if {![llength [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]]} {
      continue
    }
    set_output_delay 0 -clock $clock [all_outputs]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set port [get_full_name [get_property $end endpoint]]
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          dict set arrivals [list $port [get_name $clock] $edge] $side $arrival
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }
  set listing [file rootname $::env(TXNC_EARLY_LIB)].arrivals
  set channel [open $listing w]
  dict for {key sides} $arrivals {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
      error "handoff_views: [join $key { }] has only a [dict keys $sides] arrival"
    }
    puts $channel [format "%s %.3f %.3f" [join $key " "] [dict get $sides max] [dict get $sides min]]
  }
  close $channel
  if {![dict size $arrivals]} {
    error "handoff_views: no clock-to-output path measured"
  }
  exec python3 scripts/handoff_early_lib.py $::env(TXNC_LIB) $listing \
    $::env(TXNC_EARLY_LIB) ${design}_${corner}_early >@ stdout 2>@ stderr
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[info exists ::env(TXNC_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TXNC_LEF)
}
