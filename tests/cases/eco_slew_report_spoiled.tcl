# Damages the timer's slew report that the ECO's swap phase reads: one line
# in a shape the phase does not know. The phase must stop on it.
rename report_check_types eco_report_check_types_real
proc report_check_types {args} {
  eco_report_check_types_real {*}$args
  puts "u_example/_0000_/A  0.320 and more"
}
