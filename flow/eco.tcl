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
