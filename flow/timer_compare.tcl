# ----------------------------------------------------------------------
# timer_compare.tcl  The stage's timer on a routed database with a
#                    given parasitics file
# ----------------------------------------------------------------------

# The stage's gate reads the router's extraction (flow/finish.tcl), and
# sign-off extracts the same layout again. Run with COMPARE_SPEF set to
# the stage's file and to sign-off's SS file, and with SDC_FILE set to
# the layout constraints and to the functional ones, to see which input
# moves the worst setup path at SS.
set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(COMPARE_SPEF)

puts "timer compare: constraints $::env(SDC_FILE), parasitics $::env(COMPARE_SPEF)"
set worst ""
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts [format "timer compare: worst setup at SS %.1f ps to %s" \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
# With COMPARE_SPEF_FF, sign-off's FF file beside its SS file, the worst
# hold at FF as well.
if {[info exists ::env(COMPARE_SPEF_FF)] && $::env(COMPARE_SPEF_FF) ne ""} {
  read_spef -corner ff $::env(COMPARE_SPEF_FF)
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "timer compare: worst hold at FF %.2f ps to %s" \
          [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
foreach endpoint $::env(COMPARE_ENDPOINTS) {
  set path [lindex [find_timing_paths -path_delay max -corner ss -to [get_pins $endpoint]] 0]
  puts [format "timer compare: %s setup %.1f ps, arrival %.1f ps, required %.1f ps" $endpoint \
          [get_property $path slack] [get_property $path arrival] [get_property $path required]]
}

# The full paths to the compared endpoints, in the form of sign-off's
# setup report, to compare arc by arc, and the delay calculation of each
# arc in COMPARE_ARCS (pairs of input and output pins).
foreach endpoint $::env(COMPARE_ENDPOINTS) {
  report_checks -path_delay max -corner ss -to [get_pins $endpoint] \
    -fields {input_pin cap slew} -digits 4 -format full_clock_expanded
}
if {[info exists ::env(COMPARE_ARCS)]} {
  foreach {from to} $::env(COMPARE_ARCS) {
    puts "timer compare: arc $from to $to"
    report_dcalc -from $from -to $to -corner ss -digits 4
  }
}
