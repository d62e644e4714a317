# ----------------------------------------------------------------------
# pins.tcl  Tone stream at the notch, APB and report on the left
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/1_2_macros.odb
source flow/setup.tcl

# ----------------------------------------------------------------------
# Pins from a committed abstract
# ----------------------------------------------------------------------

# A speed grade keeps release 1.0's pins, so its settings name release
# 1.0's abstract in PIN_SOURCE and every pin is placed on the layer and
# at the shape that the abstract gives it. Each port of the netlist must
# be found there exactly once.
proc place_pins_from_abstract {file} {
  set handle [open $file]
  set pin ""
  set layer ""
  set placed {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^  PIN (\S+)\s*$} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$pin in $placed} {
        error "pins: $pin has more than one shape in $file"
      }
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      lappend placed $pin
      set pin ""
    }
  }
  close $handle
  set ports [lmap port [get_ports *] {get_full_name $port}]
  foreach port $ports {
    if {$port ni $placed} {
      error "pins: port $port has no shape in $file"
    }
  }
  if {[llength $placed] != [llength $ports]} {
    error "pins: $file has [llength $placed] pins and the netlist [llength $ports] ports"
  }
  puts "pins: [llength $placed] pins placed from $file"
}

if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
  place_pins_from_abstract $::env(PIN_SOURCE)
} else {
  set height $::env(OUTLINE_HEIGHT)
  set width  [expr {2.0 * $height}]
  set half_x [expr {$width / 2.0}]
  set half_y [expr {$height / 2.0}]

  # ----------------------------------------------------------------------
  # Notch edge: tone stream, clk and rst_n
  # ----------------------------------------------------------------------

  # These pins face the receive FFT across the notch's upper edge, an
  # inner edge of the outline, so they are placed one by one on M5
  # tracks. clk and rst_n come first, nearest the inner corner, where the
  # broadcast starts.
  set notch_pins {clk rst_n tone_tvalid tone_tlast tone_tready}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend notch_pins "tone_tdata\[$bit\]"
  }

  set track_pitch  0.048
  set track_offset 0.012
  set pin_length   0.384
  set first_x [expr {$half_x + 8.0}]
  set step    [expr {($width - 8.0 - $first_x) / ([llength $notch_pins] - 1)}]
  # The router takes the notch for a wide obstruction, so each pin stands
  # 0.08 um above the edge, beyond M5's wide-metal spacing of 0.072 um.
  set pin_y   [expr {$half_y + 0.08 + $pin_length / 2.0}]

  set index 0
  foreach pin $notch_pins {
    set x [expr {$first_x + $index * $step}]
    set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $pin -layer $::env(PIN_LAYER_VER) \
      -location [list [format %.3f $x] $pin_y] -pin_size [list 0.024 $pin_length]
    incr index
  }

  # ----------------------------------------------------------------------
  # Left edge: APB, interrupt, report stream and scan
  # ----------------------------------------------------------------------

  # The profile columns cover the left edge from below H/2 - 42 um to above
  # H/2 + 42 um, so the pins go above and below them. APB sits above,
  # beside the bridge, and the report stream and scan below.
  set profile_low  [expr {$half_y - 43.0}]
  set profile_high [expr {$half_y + 43.0}]
  set top_end      [expr {$height - 2.0}]

  set apb_pins    [lmap port [get_ports {p* irq}] {get_full_name $port}]
  set report_pins [lmap port [get_ports {report_* scan_* test_mode}] {get_full_name $port}]

  set_io_pin_constraint -pin_names $apb_pins    -region left:$profile_high-$top_end
  set_io_pin_constraint -pin_names $report_pins -region left:2-$profile_low

  place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)

}

write_db $::env(PNR_DIR)/1_3_pins.odb
