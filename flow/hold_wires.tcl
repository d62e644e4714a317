# ----------------------------------------------------------------------
# hold_wires.tcl  Held wiring of a patched DEF as special nets
# ----------------------------------------------------------------------

# A scratch copy of the patched DEF in which every routed net that is
# not listed becomes special wiring, which the router treats as fixed
# metal, so that no neighbouring net or clock trunk moves.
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
# Held wiring
# ----------------------------------------------------------------------

set held 0
set shapes 0
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "hold: listed net [$net getName] still has wiring"
    }
    continue
  }
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "hold: $held nets held as special wiring ($shapes shapes), [dict size $listed] nets to route"

write_def $::env(HOLD_OUT)
