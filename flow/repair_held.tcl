# ----------------------------------------------------------------------
# repair_held.tcl  Spacing repair of new wires beside held wiring
# ----------------------------------------------------------------------

# The held-wiring router passes over corner and end-of-line spacings to
# held wires that this design's router counts. Repaired here with the
# start wiring still held, they are spliced back and no start wire moves.
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ROUTE_DEF)

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $::env(PNR_DIR)/reports/repair_held_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer

write_def $::env(ROUTE_OUT)
