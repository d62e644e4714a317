# ----------------------------------------------------------------------
# metal1_finish.tcl  Checks and files of the release 1.3.1 layout
# ----------------------------------------------------------------------

# No repair pass runs here, so that no start wire moves. A spacing that
# the held-wiring router leaves shows in the check of finish.tcl and
# stops the flow gate.
set input_db $::env(PNR_DIR)/6_3_spliced.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set output $::env(PNR_DIR)/6_final
source flow/finish.tcl
