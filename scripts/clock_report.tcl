# ----------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay and skew at registers and macros
# ----------------------------------------------------------------------

# One corner a session, since with both loaded a clock's latency mixes
# them. The script stops with an error when a clock has no sink, an
# arrival is missing, or the skew at the registers passes the bound.
set corner   $::env(REPORT_CORNER)
set corners  [list $corner]
set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PNR_DIR)/6_final.spef

set bound  $::env(CLOCK_SKEW_BOUND)
set output $::env(PNR_DIR)/clock_report_$corner.txt
set report [open $output w]
set misses 0

# ----------------------------------------------------------------------
# Arrivals at the clock pins
# ----------------------------------------------------------------------

proc group_figures {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

puts $report [format "%-6s %-4s %-10s %7s %9s %9s %9s %9s" clock corn sinks count min_ps mean_ps max_ps spread_ps]
foreach clock {clk pclk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "clock $clock reaches no register"
  }

  lassign [group_figures $registers] count low mean high
  set spread [expr {$high - $low}]
  puts $report [format "%-6s %-4s %-10s %7d %9.1f %9.1f %9.1f %9.1f" \
    $clock $corner registers $count $low $mean $high $spread]
  if {$spread > $bound} {
    puts $report "MISS $clock: register skew [format %.1f $spread] ps over the bound of $bound ps"
    incr misses
  }

  if {[llength $macros] > 0} {
    lassign [group_figures $macros] macro_count macro_low macro_mean macro_high
    puts $report [format "%-6s %-4s %-10s %7d %9.1f %9.1f %9.1f %9.1f" \
      $clock $corner macros $macro_count $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
    puts $report [format "%-6s %-4s macros against the registers' mean: %+.1f to %+.1f ps" \
      $clock $corner [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
  }
}

# ----------------------------------------------------------------------
# Skew between joined registers
# ----------------------------------------------------------------------

close $report
sta::redirect_file_append_begin $output
report_clock_skew -setup -corner $corner -digits 1
report_clock_skew -hold  -corner $corner -digits 1
sta::redirect_file_end

set handle [open $output]
puts [read $handle]
close $handle

if {$misses > 0} {
  error "clock report: $misses misses"
}
