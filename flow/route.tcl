# ----------------------------------------------------------------------
# route.tcl  Detailed routing
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/4_1_global_route.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Fill goes in ahead of the router, since decap cells added after it
# can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(PNR_DIR)/reports
# Wires run on the global route's layers, M2 to M7, and reach the M1
# pins by vias. An M1 wire across a pin arm left the cell's V0 narrower
# than the metal around it (V0.M1.AUX.3, runs W3 and W4).
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

detailed_route \
  -output_drc $::env(PNR_DIR)/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

write_db  $::env(PNR_DIR)/4_2_route.odb
write_def $::env(PNR_DIR)/4_2_route.def
