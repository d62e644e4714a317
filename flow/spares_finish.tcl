# ----------------------------------------------------------------------
# spares_finish.tcl  Checks and files of the release 1.3 layout
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/6_3_spliced.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# The held-wiring router and this design's router differ on a few corner
# and end-of-line spacings of the new wires. One repair pass clears
# them, and moves wires only at those places.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $::env(PNR_DIR)/reports/spares_repair_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer

set output $::env(PNR_DIR)/6_final
source flow/finish.tcl
