# ----------------------------------------------------------------------
# scan_enable_report.tcl  Timing of the scan-enable tree in shift mode
# ----------------------------------------------------------------------

# One corner a session, in the shift mode with scan_en free. The script
# stops with an error when a scan flip-flop or clock gate is not reached
# from scan_en, when an arrival or a slack cannot be read, or when a
# setup or hold slack from scan_en is negative.
set corner   $::env(REPORT_CORNER)
set corners  [list $corner]
set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PNR_DIR)/6_final.spef

set output $::env(PNR_DIR)/scan_enable_report_$corner.txt
set report [open $output w]
set misses 0

# ----------------------------------------------------------------------
# Sinks of the tree
# ----------------------------------------------------------------------

set sinks {}
set sink_kinds {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match SDF* $master]} {
    set kind flip-flop
  } elseif {[string match ICG* $master]} {
    set kind clock-gate
  } else {
    continue
  }
  set pin [get_pins -quiet [get_full_name $inst]/SE]
  if {[llength $pin] != 1} {
    error "no SE pin on [get_full_name $inst] ($master)"
  }
  lappend sinks $pin
  dict incr sink_kinds $kind
}
if {[llength $sinks] == 0} {
  error "no scan flip-flop or clock gate found"
}

# ----------------------------------------------------------------------
# Arrivals at the sinks
# ----------------------------------------------------------------------

# Each sink must be reached from scan_en alone, so its fan-in holds the
# port and its arrival is the tree's delay from the port.
set source [get_ports scan_en]
set port_late  [get_property $source arrival_max_rise]
set port_early [get_property $source arrival_min_fall]
foreach value [list $port_late $port_early] {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    error "no arrival at the port scan_en"
  }
}
set late  {}
set early {}
foreach pin $sinks {
  set fanin [get_full_name [get_fanin -to $pin -startpoints_only]]
  if {[lsearch -exact $fanin scan_en] < 0} {
    puts $report "MISS [get_full_name $pin]: not reached from scan_en (fan-in $fanin)"
    incr misses
    continue
  }
  set high [get_property $pin arrival_max_rise]
  set low  [get_property $pin arrival_min_fall]
  foreach value [list $high $low] {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      error "no arrival at [get_full_name $pin]"
    }
  }
  lappend late  [expr {$high - $port_late}]
  lappend early [expr {$low - $port_early}]
}

set late  [lsort -real $late]
set early [lsort -real $early]
set sum 0.0
foreach value $late {
  set sum [expr {$sum + $value}]
}
puts $report "scan_en tree, shift mode, corner $corner"
dict for {kind count} $sink_kinds {
  puts $report [format "  %-11s %6d" $kind $count]
}
puts $report [format "  %-11s %6d" reached [llength $late]]
puts $report [format "delay from the port, late:  min %7.1f  mean %7.1f  max %7.1f  spread %7.1f ps" \
  [lindex $late 0] [expr {$sum / [llength $late]}] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
puts $report [format "delay from the port, early: min %7.1f  max %7.1f ps" [lindex $early 0] [lindex $early end]]

# ----------------------------------------------------------------------
# Setup and hold from the port
# ----------------------------------------------------------------------

foreach {check label} {max setup min hold} {
  with_output_to_variable text {
    report_checks -from $source -path_delay $check -corner $corner -format end -group_path_count 1
  }
  # the worst over the path groups, one line an endpoint
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> name required arrival value]} {
      if {$slack eq "" || $value < $slack} {
        set slack    $value
        set endpoint $name
      }
    }
  }
  if {$slack eq ""} {
    error "no $label slack read from scan_en:\n$text"
  }
  puts $report [format "%-5s slack from scan_en: %8.1f ps at %s" $label $slack $endpoint]
  if {$slack < 0} {
    puts $report "MISS $label slack from scan_en"
    incr misses
  }
}

close $report
set text [read [set file [open $output]]]
close $file
puts $text
if {$misses > 0} {
  error "$misses misses in $output"
}
