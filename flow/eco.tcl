# ----------------------------------------------------------------------
# eco.tcl  Repair round on the routed design
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/5_finish.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

read_spef -corner ss $::env(PNR_DIR)/5_finish.spef
read_spef -corner ff $::env(PNR_DIR)/5_finish.spef
report_figures eco_start

# ----------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------

# Only new and resized cells may move, so the routing of the rest holds.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Clock skew trim
# ----------------------------------------------------------------------

# The routed clock wires come out faster than the tree builder's
# estimate, and unevenly so: a few leaves under the sequence store's gate
# arrive 17 ps ahead of it, where most arrive 11 ps ahead. A leaf buffer
# whose registers all arrive more than CLOCK_TRIM_SPREAD before the
# latest register gets one more clock buffer ahead of it.
set trim_buffers $::env(CTS_BUFFERS)
set leaf_arrivals [dict create]
set latest ""
foreach pin [all_registers -clock clk -clock_pins] {
  set register [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$register getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
  set net [[$block findITerm [get_full_name $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $trim_buffers} {
      dict lappend leaf_arrivals [[$iterm getInst] getName] $arrival
    }
  }
}
set trimmed 0
dict for {leaf arrivals} $leaf_arrivals {
  if {[tcl::mathfunc::max {*}$arrivals] < $latest - $::env(CLOCK_TRIM_SPREAD)} {
    insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -load_pins [get_pins $leaf/A] \
      -buffer_name clock_trim -net_name clock_trim
    incr trimmed
  }
}
puts "clock skew trim: $trimmed leaf buffers delayed, latest register at [format %.1f $latest] ps"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
# Repair may have removed some of them, so they are found again by name.
set locked {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $::env(PNR_DIR)/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer

# ----------------------------------------------------------------------
# Checks and files
# ----------------------------------------------------------------------

set output $::env(PNR_DIR)/6_final
source flow/finish.tcl
