# ----------------------------------------------------------------------
# loop_report.tcl  One-cycle timing of the accumulator and window loops
# ----------------------------------------------------------------------

# ======================================================================
# Routed design at SS
# ======================================================================

set pnr_dir build/pnr
if {[info exists ::env(PNR_DIR)]} {
  set pnr_dir $::env(PNR_DIR)
}
set report_file $pnr_dir/loop_report.txt
if {[info exists ::env(LOOP_REPORT)]} {
  set report_file $::env(LOOP_REPORT)
}

# LOOP_SDC swaps the constraints for this report alone, so that a trial
# copy never changes the flow's own SDC_FILE or its stage stamps.
if {[info exists ::env(LOOP_SDC)]} {
  set ::env(SDC_FILE) $::env(LOOP_SDC)
}

set corners  {ss}
set input_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $pnr_dir/6_final.spef

# ======================================================================
# Checks
# ======================================================================

set findings {}

proc finding {loop text} {
  lappend ::findings "$loop: $text"
}

proc short_name {name} {
  if {[regexp {(accumulator_[iq]|max_code|max_offset)(\[[0-9]+\])+} $name short]} {
    return $short
  }
  return $name
}

# Empty for a plain register check, captured one period after launch
# (setup) or on the launch edge (hold). What the required time holds
# beyond the capture clock, pessimism removal and library margin is
# kept, so that a path margin on some loop paths shows.
proc path_fault {end loop text} {
  set kind [$end min_max]
  set role [expr {$kind eq "max" ? "setup" : "hold"}]
  if {[$end is_unconstrained]} {
    return "$role unconstrained"
  }
  if {[$end is_path_delay]} {
    return "$role under set_${kind}_delay"
  }
  if {![$end is_check] || [$end check_role] ne $role} {
    return "$role is not a register check"
  }
  set launch  [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    return "$role has no clock"
  }
  if {[get_name $launch] ne [get_name $capture]} {
    return "$role launched by [get_name $launch], captured by [get_name $capture]"
  }
  set rise [sta::time_sta_ui [lindex [sta::Clock_waveform $capture] 0]]
  set edge [sta::time_sta_ui [$end target_clk_time]]
  set plain $rise
  if {$kind eq "max"} {
    set plain [expr {$rise + [get_property $capture period]}]
  }
  if {abs($edge - $plain) > 0.01} {
    return [format "%s captured at %.1f ps, not at %.1f ps" $role $edge $plain]
  }
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return "$role slack unreadable ($slack)"
  }
  set sign   [expr {$kind eq "max" ? -1 : 1}]
  set clock  [sta::time_sta_ui [$end target_clk_arrival]]
  set crpr   [sta::time_sta_ui [$end crpr]]
  set margin [sta::time_sta_ui [$end margin]]
  set offset [expr {[sta::time_sta_ui [$end data_required_time]] - $clock - $crpr - $sign * $margin}]
  lappend ::offsets($role,[format %.1f [expr {$sign * $offset}]]) [list $loop $text]
  return ""
}

# Cells on a register's clock path, back to the clock port
proc clock_path_cells {cell} {
  set cells {}
  set pin [get_pins -of_objects $cell -filter "is_register_clock"]
  for {set step 0} {$step < 64 && [llength $pin] == 1} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set pin {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend pin $input
      }
    }
  }
  return $cells
}

# A -through exception or a disabled arc can remove one path of a
# register pair and leave another, so every pin and arc between the
# loop's registers is checked as well as every pair.
proc check_loop {loop starts ends} {

  # Synthesis may put the reload condition into the enable of a clock
  # gate, so the gates on the words' clock paths count as reload points.
  foreach cell $ends {
    set name [get_full_name $cell]
    set pin  [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {[llength $pin] != 1} {
      finding $loop "$name has no D pin"
      continue
    }
    set reloads([get_full_name $pin]) [list $name]
    foreach gate [clock_path_cells $cell] {
      lappend gated([get_full_name $gate]) $name
    }
  }
  set outputs {}
  foreach cell $starts {
    set own_outputs($cell) [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin $own_outputs($cell) {
      lappend outputs $pin
      set is_output([get_full_name $pin]) 1
    }
  }

  # register pairs, traced through every arc
  set pairs 0
  foreach cell $starts {
    set start [get_full_name $cell]
    set joined($cell) {}
    set itself 0
    foreach pin [get_fanout -from $own_outputs($cell) -flat -endpoints_only -trace_arcs all] {
      set name  [get_full_name $pin]
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[info exists reloads($name)]} {
        set words $reloads($name)
      } elseif {[info exists gated($owner)]} {
        set words $gated($owner)
      } else {
        continue
      }
      lappend joined($cell) $name
      set end_pins($name) $pin
      foreach word $words {
        set reloaded($word) 1
      }
      if {$start in $words} {
        set itself 1
      }
    }
    if {!$itself} {
      finding $loop "$start does not feed back to itself"
    }
  }
  foreach cell $ends {
    if {![info exists reloaded([get_full_name $cell])]} {
      finding $loop "[get_full_name $cell] is not reloaded through the loop"
    }
  }
  set reload_pins [lmap {name pin} [array get end_pins] {set pin}]
  if {[llength $reload_pins] == 0} {
    finding $loop "no reload point found"
    return [list 0 0 "" "" ""]
  }

  # setup and hold of every pair
  set slack ""
  set path_count [expr {2 * [llength $reload_pins]}]
  foreach cell $starts {
    set start [get_full_name $cell]
    array unset timed
    foreach end [find_timing_paths -from $cell -to $reload_pins -path_delay min_max \
                   -group_path_count $path_count -endpoint_path_count 1] {
      set end_pin [get_property $end endpoint]
      set name    [get_full_name $end_pin]
      set timed($name,[$end min_max]) 1
      set fault [path_fault $end $loop "$start -> $name"]
      if {$fault ne ""} {
        finding $loop "$start -> $name $fault"
      } elseif {[$end min_max] eq "max"} {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
          set slack      $value
          set worst_cell $cell
          set worst_pin  $end_pin
        }
      }
    }
    foreach name $joined($cell) {
      incr pairs
      foreach {kind role} {max setup min hold} {
        if {![info exists timed($name,$kind)]} {
          finding $loop "$start -> $name has no $role check"
        }
      }
    }
  }

  # pins between the registers and the reload points
  foreach pin [get_fanout -from $outputs -flat -trace_arcs all] {
    set downstream([get_full_name $pin]) 1
  }
  set cone {}
  foreach pin [get_fanin -to $reload_pins -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {[info exists downstream($name)] && ![info exists end_pins($name)]
        && ![info exists is_output($name)]} {
      lappend cone $pin
      set in_cone($name) 1
      set cone_cells([get_full_name [get_cells -of_objects $pin]]) [get_cells -of_objects $pin]
    }
  }
  foreach pin $cone {
    set name  [get_full_name $pin]
    set kinds {}
    foreach end [find_timing_paths -from $starts -through $pin -to $reload_pins \
                   -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      lappend kinds [$end min_max]
      set fault [path_fault $end $loop "through $name"]
      if {$fault ne ""} {
        finding $loop "through $name $fault"
      }
    }
    foreach {kind role} {max setup min hold} {
      if {$kind ni $kinds} {
        finding $loop "no $role path through $name"
      }
    }
  }

  # arcs between those pins
  set cone_cell_list [lmap {name cell} [array get cone_cells] {set cell}]
  if {[llength $cone_cell_list] > 0} {
    foreach edge [get_timing_edges -of_objects $cone_cell_list] {
      set from [get_full_name [get_property $edge from_pin]]
      set to   [get_full_name [get_property $edge to_pin]]
      if {![info exists in_cone($from)] || ![info exists in_cone($to)]} {
        continue
      }
      if {[sta::Edge_is_disabled_constraint $edge]} {
        finding $loop "arc $from -> $to disabled by set_disable_timing"
      }
      if {[sta::Edge_is_disabled_constant $edge]} {
        finding $loop "arc $from -> $to disabled by a constant"
      }
      if {[sta::Edge_is_disabled_loop $edge]} {
        finding $loop "arc $from -> $to cut as a combinational loop"
      }
    }
  }

  if {$slack eq ""} {
    finding $loop "no setup path found"
    return [list $pairs [llength $cone] "" "" ""]
  }
  return [list $pairs [llength $cone] $slack $worst_cell $worst_pin]
}

# ======================================================================
# Loop registers by netlist name
# ======================================================================

# Each lane's accumulators load themselves. The window maximum of a lane
# reloads max_code and max_offset on the compare of max_code alone.
set lanes 15
array set width {
  accumulator_i 28
  accumulator_q 28
  max_code      16
  max_offset    4
}
array set start_words {
  accumulator {accumulator_i accumulator_q}
  window      {max_code}
}
array set end_words {
  accumulator {accumulator_i accumulator_q}
  window      {max_code max_offset}
}
array set family_title {
  accumulator "Accumulator loops (lanes\[L\].correlator.accumulator_i and accumulator_q)"
  window      "Window-maximum loops (detection.max_code\[L\] reloading max_code and max_offset)"
}

foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^lanes\[([0-9]+)\][./]correlator[./](accumulator_[iq])\[[0-9]+\]} $name -> lane word]
      || [regexp {^detection[./](max_code|max_offset)\[([0-9]+)\]\[[0-9]+\]} $name -> word lane]} {
    lappend registers($lane,$word) $cell
  }
}
foreach key [array names registers] {
  set lane [lindex [split $key ,] 0]
  if {$lane >= $lanes} {
    finding "lane $lane" "[lindex [split $key ,] 1] registers beyond the $lanes lanes"
  }
}

# ======================================================================
# Timing of every loop
# ======================================================================

set start_time [clock seconds]
foreach family {accumulator window} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set loop "lane $lane $family"
    foreach word $end_words($family) {
      set found 0
      if {[info exists registers($lane,$word)]} {
        set found [llength $registers($lane,$word)]
      }
      if {$found != $width($word)} {
        finding $loop "$found of $width($word) $word registers found"
      }
    }
    set starts {}
    foreach word $start_words($family) {
      if {[info exists registers($lane,$word)]} {
        lappend starts {*}$registers($lane,$word)
      }
    }
    set ends {}
    foreach word $end_words($family) {
      if {[info exists registers($lane,$word)]} {
        lappend ends {*}$registers($lane,$word)
      }
    }
    set count($family,$lane) [llength [lsort -unique [concat $starts $ends]]]
    if {[llength $starts] == 0} {
      set result($family,$lane) {0 0 "" "" ""}
      continue
    }
    set result($family,$lane) [check_loop $loop $starts $ends]
  }
}
set run_time [expr {[clock seconds] - $start_time}]

# The uncertainty that most loop paths see is taken as the clock's own.
# Any other value comes from a path margin or a pin's own uncertainty.
foreach role {setup hold} {
  set uncertainty($role) ""
  set most 0
  foreach key [array names offsets $role,*] {
    if {[llength $offsets($key)] > $most} {
      set most [llength $offsets($key)]
      set uncertainty($role) [lindex [split $key ,] 1]
    }
  }
  if {$uncertainty($role) eq ""} {
    finding "loops" "no $role path gave a clock uncertainty"
    continue
  }
  foreach key [array names offsets $role,*] {
    set value [lindex [split $key ,] 1]
    if {$value == $uncertainty($role)} {
      continue
    }
    foreach path $offsets($key) {
      finding [lindex $path 0] "[lindex $path 1] $role uncertainty $value ps, not $uncertainty($role) ps"
    }
  }
}

# ======================================================================
# Report
# ======================================================================

file mkdir [file dirname $report_file]
set report [open $report_file w]
set clock [get_clocks clk]
puts $report "Loop report of $::env(DESIGN_NAME) at SS"
puts $report ""
puts $report [format "%-12s %s" layout      $input_db]
puts $report [format "%-12s %s" parasitics  $pnr_dir/6_final.spef]
puts $report [format "%-12s %s" constraints $::env(SDC_FILE)]
puts $report [format "%-12s %s %.3f ps" clock [get_name $clock] [get_property $clock period]]
puts $report [format "%-12s setup %s ps, hold %s ps, as most loop paths see it" uncertainty \
                $uncertainty(setup) $uncertainty(hold)]
puts $report ""
puts $report "Every pair of a loop register and a reload point (data pin or clock-gate"
puts $report "enable) that the netlist joins is timed, and so is every pin between"
puts $report "them. Slacks are setup, in ps, with the derates and uncertainty of the"
puts $report "constraints."

set summary {}
foreach family {accumulator window} {
  puts $report ""
  puts $report $family_title($family)
  puts $report ""
  puts $report [format "%-5s %9s %6s %6s %9s  %s" lane registers pairs pins slack "worst path"]
  set loops 0
  set family_slack ""
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign $result($family,$lane) pairs pins slack worst_cell worst_pin
    if {$slack eq ""} {
      puts $report [format "%-5s %9d %6d %6d %9s  %s" $lane $count($family,$lane) $pairs $pins -- "not timed"]
      continue
    }
    incr loops
    set path "[short_name [get_full_name $worst_cell]] -> [short_name [get_full_name $worst_pin]]"
    puts $report [format "%-5s %9d %6d %6d %9.1f  %s" $lane $count($family,$lane) $pairs $pins $slack $path]
    if {$family_slack eq "" || $slack < $family_slack} {
      set family_slack $slack
      set family_lane  $lane
      set worst($family) [list $worst_cell $worst_pin]
    }
  }
  if {$family_slack eq ""} {
    finding "$family loops" "no loop timed"
    lappend summary [format "%-12s no loop timed" $family]
    continue
  }
  if {$family_slack < 0} {
    finding "$family loops" [format "worst setup slack %.1f ps is negative" $family_slack]
  }
  if {$loops != $lanes} {
    finding "$family loops" "$loops of $lanes loops timed"
  }
  lappend summary [format "%-12s %2d loops  worst setup slack %6.1f ps (lane %d)" \
                     $family $loops $family_slack $family_lane]
}

puts $report ""
puts $report "Findings"
puts $report ""
if {[llength $findings] == 0} {
  puts $report "none"
}
foreach text $findings {
  puts $report $text
}
close $report

foreach family {accumulator window} {
  if {[info exists worst($family)]} {
    lassign $worst($family) worst_cell worst_pin
    report_checks -from $worst_cell -to $worst_pin -path_delay max \
      -format full_clock_expanded -digits 1 >> $report_file
  }
}

# ======================================================================
# Summary
# ======================================================================

foreach line $summary {
  puts "loop report: $line"
}
puts "loop report: [llength $findings] findings, $run_time s of checks, report in $report_file"
if {[llength $findings] > 0} {
  foreach text [lrange $findings 0 19] {
    puts "loop report: $text"
  }
  if {[llength $findings] > 20} {
    puts "loop report: ... and [expr {[llength $findings] - 20}] more in the report"
  }
  puts "loop report: FAIL"
  exit 1
}
puts "loop report: PASS"
