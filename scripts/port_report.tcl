# ----------------------------------------------------------------------
# port_report.tcl  Worst setup slack of each port group at SS
# ----------------------------------------------------------------------

# Reads the routed database with its parasitics and the functional
# constraints at SS, and gives for each group of clk ports the worst
# setup slack and the delay that the block spends inside on that path:
# from the input pin to the first register's data pin, or from the last
# register's clock pin to the output pin, clock-to-output included. The report fails where a
# group's slack is below PORT_MARGIN (ps, 0 unless set), where a group
# has no port, or where a path is unconstrained.

# ======================================================================
# Routed design at SS
# ======================================================================

set pnr_dir build/pnr
if {[info exists ::env(PNR_DIR)]} {
  set pnr_dir $::env(PNR_DIR)
}
set report_file $pnr_dir/port_report.txt
set margin 0.0
if {[info exists ::env(PORT_MARGIN)]} {
  set margin $::env(PORT_MARGIN)
}

# PORT_SDC swaps the constraints for this report alone.
if {[info exists ::env(PORT_SDC)]} {
  set ::env(SDC_FILE) $::env(PORT_SDC)
}

set corners  {ss}
set input_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $pnr_dir/6_final.spef

# ======================================================================
# Port groups
# ======================================================================

# name, direction, ports
set groups {
  tone_inputs    in  {tone_tdata* tone_tvalid tone_tlast}
  tone_tready    out {tone_tready}
  report_tready  in  {report_tready}
  report_outputs out {report_tdata* report_tvalid report_tlast}
}

set findings {}
set rows {}
foreach {name direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend findings "$name: no port matches $patterns"
    continue
  }
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    lappend findings "$name: no timed path"
    continue
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    lappend findings "$name: unconstrained"
    continue
  }
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]

  # Inside delay: from the input pin, or from the launching register's
  # clock pin, to the end of the data path
  set points [get_property $end points]
  set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  lappend rows [list $name [llength $ports] $slack $inside "$start -> $stop"]
  if {$slack < $margin} {
    lappend findings [format "%s: worst setup slack %.1f ps is below %.1f ps" $name $slack $margin]
  }
}

# ======================================================================
# Report
# ======================================================================

set report [open $report_file w]
puts $report "Port paths at SS, routed layout in $pnr_dir, constraints $::env(SDC_FILE)"
puts $report [format "clock clk %.3f ps" [get_property [get_clocks clk] period]]
puts $report ""
puts $report [format "%-15s %5s %9s %9s  %s" group ports slack inside "worst path"]
foreach row $rows {
  lassign $row name count slack inside path
  puts $report [format "%-15s %5d %9.1f %9.1f  %s" $name $count $slack $inside $path]
}
puts $report ""
puts $report "Findings"
puts $report ""
if {[llength $findings] == 0} {
  puts $report "none"
}
foreach text $findings {
  puts $report $text
}
close $report

foreach row $rows {
  lassign $row name count slack inside
  puts [format "port report: %-15s worst setup slack %7.1f ps, %6.1f ps inside" $name $slack $inside]
}
foreach text $findings {
  puts "port report: $text"
}
if {[llength $findings] > 0} {
  puts "port report: FAIL"
  exit 1
}
puts "port report: PASS"
