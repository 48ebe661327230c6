# ==============================================================================
# loop_slack.tcl : placed setup slack of the lane-sum loops
# ==============================================================================

# Slow corner, functional mode, ideal clocks and placement parasitics
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TXNC_ODB)
source constraints/func.sdc
estimate_parasitics -placement

# Lane sums of the model and the filter
set out [open $::env(TXNC_OUT) w]
puts $out [format "%-32s %9s %9s" group endpoints worst_ps]
foreach {group pattern} {
  model  u_datapath/u_model/gen_lane*sum_*
  filter u_datapath/u_fir/gen_lane*sum_*
} {
  set cells [get_cells -quiet $pattern]
  set pins  [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $pins] == 0} {
    error "loop_slack: no register matches $pattern"
  }
  set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] != 1} {
    error "loop_slack: no timed path into $group"
  }
  puts $out [format "%-32s %9d %9s" $group [llength $pins] [sta::format_time [[lindex $paths 0] slack] 1]]
}

# Whole clk_core group for reference
set paths [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 1]
if {[llength $paths] != 1} {
  error "loop_slack: no clk_core path"
}
set path [lindex $paths 0]
puts $out [format "%-32s %9s %9s  %s" clk_core - [sta::format_time [$path slack] 1] [get_full_name [$path pin]]]
close $out
report_checks -through [get_pins -of_objects [get_cells u_datapath/u_model/gen_lane*sum_*] -filter "name == D"] \
  -path_delay max -format full_clock_expanded -digits 1
