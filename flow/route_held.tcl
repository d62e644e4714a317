# ----------------------------------------------------------------------
# route_held.tcl  Route the listed nets around held special wiring
# ----------------------------------------------------------------------

# The routed nets are taken back into the patched DEF by
# scripts/def_splice.py.
set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set listed [dict create]
set handle [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set listed $name 1
}
close $handle

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -congestion_report_file $::env(PNR_DIR)/reports/route_held_congestion.rpt
detailed_route -output_drc $::env(PNR_DIR)/reports/route_held_drc.rpt

set unrouted 0
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: listed net $name is not in the design"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "route: $name has no wiring"
  }
}
if {$unrouted > 0} {
  error "route: $unrouted listed nets were not routed"
}
write_def $::env(ROUTE_OUT)
