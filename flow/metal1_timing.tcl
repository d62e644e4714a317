# ----------------------------------------------------------------------
# metal1_timing.tcl  Timing of the release 1.3.1 change
# ----------------------------------------------------------------------

# The new paths, the paths through the nets that gained a pin, and hold
# at FF on the other sinks of the leaf that now clocks the flag. Run
# once with the layout constraints and once with the shift constraints.
set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(PNR_DIR)/6_final.spef
read_spef -corner ff $::env(PNR_DIR)/6_final.spef

set handle [open $::env(METAL1_FOUND)]
set found [dict create]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set found [lindex $line 0] [lindex $line 1]
}
close $handle

puts "metal1 timing: constraints $::env(SDC_FILE)"
report_figures metal1_timing

# ----------------------------------------------------------------------
# New and changed paths
# ----------------------------------------------------------------------

set new_nets [get_nets {metal1_flag_d metal1_flag_qn metal1_flag_next metal1_flag_hold metal1_evicted metal1_bit60_old}]
set flag [dict get $found flag_dff]
set join [dict get $found join_ao22]

puts "metal1 timing: into the flag"
report_checks -path_delay max -corner ss -to [get_pins $flag/D] -digits 1
report_checks -path_delay min -corner ff -to [get_pins $flag/D] -digits 1

puts "metal1 timing: through the bit 60 join"
report_checks -path_delay max -corner ss -through [get_pins $join/Y] -digits 1
report_checks -path_delay min -corner ff -through [get_pins $join/Y] -digits 1

puts "metal1 timing: from the flag"
report_checks -path_delay max -corner ss -from [get_pins $flag/CLK] -digits 1

foreach key {select_net no_evict_net done_net reset_net scan_enable_net chain_end_net} {
  set name [dict get $found $key]
  puts "metal1 timing: through $key $name"
  report_checks -path_delay max -corner ss -through [get_nets $name] -digits 1 -format end
}

# ----------------------------------------------------------------------
# Other sinks of the flag's leaf
# ----------------------------------------------------------------------

set leaf [dict get $found clock_leaf]
set ends {}
foreach pin [get_pins -of_objects [get_nets $leaf]] {
  if {[get_property $pin direction] ne "input"} continue
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  if {$inst eq $flag} continue
  foreach data [get_pins -quiet [list $inst/D $inst/SI $inst/SE]] {
    lappend ends $data
  }
}
puts "metal1 timing: leaf $leaf, [llength $ends] data pins of its other sinks"
report_checks -path_delay min -corner ff -to $ends -group_path_count 40 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -corner ss -to $ends -group_path_count 40 -endpoint_path_count 1 -digits 1 -format end
report_clock_skew -setup -corner ss
