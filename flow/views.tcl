# ----------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block, one session each
# ----------------------------------------------------------------------

# Each session loads one corner and one set of constraints. With both
# corners loaded, the fast model would take the slow corner's
# clock-to-output.
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set corners  [list $corner]
set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl

# The constraints place their port delays at the register nearest the
# mean clock arrival, so they are read once the parasitics are in, as
# sign-off reads them. setup.tcl was given an empty file for that.
read_spef $::env(PNR_DIR)/6_final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set raw $::env(VIEW_DIR)/raw

# ----------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------

if {$mode ne "model"} {
  write_sdc -digits 4 $raw/coltsfoot_$mode.sdc
  exit
}

# ----------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------

write_timing_model -library_name coltsfoot_$corner -corner $corner $raw/coltsfoot_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $raw/coltsfoot.lef
}

# ----------------------------------------------------------------------
# Arcs that rest on the SRAM views
# ----------------------------------------------------------------------

# The SRAMs have typical views only. A port arc is an estimate where the
# port's cone reaches an SRAM pin. A clock's tree path or minimum period
# is one where an SRAM sets the latest latency or the worst path.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  }
}

proc is_sram_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [dict exists $::macro_masters [get_property [get_property $pin instance] ref_name]]
}

proc latency {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set estimates {}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[is_sram_pin $pin]} {
      lappend estimates "$name: every arc"
      break
    }
  }
}

foreach clock {clk pclk} {
  set register_early 1e6
  set register_late  0.0
  set sram_early     1e6
  set sram_late      0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [latency $pin arrival_min_rise]
    set late  [latency $pin arrival_max_rise]
    if {[is_sram_pin $pin]} {
      set sram_early [expr {min($sram_early, $early)}]
      set sram_late  [expr {max($sram_late, $late)}]
    } else {
      set register_early [expr {min($register_early, $early)}]
      set register_late  [expr {max($register_late, $late)}]
    }
  }
  if {$sram_early <= $register_early} {
    lappend estimates "$clock: min_clock_tree_path, set by an SRAM clock pin"
  }
  if {$sram_late > 0.0 && $sram_late >= $register_late} {
    lappend estimates "$clock: max_clock_tree_path, set by an SRAM clock pin"
  }

  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  foreach path $worst {
    foreach end {startpoint endpoint} {
      if {[is_sram_pin [get_property $path $end]]} {
        lappend estimates "$clock: minimum_period, set by a path at an SRAM"
        break
      }
    }
  }
}

if {[llength $estimates] == 0} {
  lappend estimates "none"
}
set handle [open $raw/estimates_$corner.txt w]
foreach line [lsort -unique $estimates] {
  puts $handle $line
}
close $handle
