# ----------------------------------------------------------------------
# eco_spares.tcl  Release 1.3 REVISION and spare pool on release 1.2
# ----------------------------------------------------------------------

set input_db $::env(SPARES_START).odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

read_spef -corner ss $::env(SPARES_START).spef
read_spef -corner ff $::env(SPARES_START).spef
report_figures spares_start

set db    [ord::get_db]
set block [ord::get_db_block]
set start_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}

proc moved_cells {step} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_location $name] && [dict get $::start_location $name] ne [$inst getLocation]} {
      incr moved
      puts "  moved $name [dict get $::start_location $name] -> [$inst getLocation]"
    }
  }
  puts "eco: $moved start cells moved after $step"
  if {$moved > 0} {
    error "eco: start cells moved after $step"
  }
}

# Every start cell stays locked until the placement is final.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------
# Lookups by register name
# ----------------------------------------------------------------------

# Registers keep the RTL's names with a suffix for their kind and drive
# their output from QN, so every register output below is inverted.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match "*\$_*" [$inst getName]]} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] "" register
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc inverted {name} {
  return [pin_net [register $name] QN]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------

set added {}
set touched {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc new_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}

proc gate {name master connections} {
  set inst [new_cell eco_revision_$name $master]
  set output [odb::dbNet_create $::block eco_revision_${name}_out]
  [$inst findITerm Y] connect $output
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  touch $output
  return $output
}

proc reconnect {inst pin net} {
  touch [pin_net $inst $pin]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  touch $net
}

# ----------------------------------------------------------------------
# REVISION decode
# ----------------------------------------------------------------------

# The held address equals 0x0020 and the access is a read.
set address5 [gate address5 INVx1_ASAP7_75t_L [list A [inverted registers.address\[5\]]]]
set upper    [gate upper AND5x1_ASAP7_75t_L [list A [inverted registers.address\[15\]] B [inverted registers.address\[14\]] \
  C [inverted registers.address\[13\]] D [inverted registers.address\[12\]] E [inverted registers.address\[11\]]]]
set middle   [gate middle AND5x1_ASAP7_75t_L [list A [inverted registers.address\[10\]] B [inverted registers.address\[9\]] \
  C [inverted registers.address\[8\]] D [inverted registers.address\[7\]] E [inverted registers.address\[6\]]]]
set lower    [gate lower AND5x1_ASAP7_75t_L [list A $address5 B [inverted registers.address\[4\]] \
  C [inverted registers.address\[3\]] D [inverted registers.address\[2\]] E [inverted registers.address\[1\]]]]
set selected [gate selected AND4x1_ASAP7_75t_L [list A $upper B $middle C $lower D [inverted registers.address\[0\]]]]
set unselected [gate unselected INVx1_ASAP7_75t_L [list A $selected]]
set read     [gate read AND2x2_ASAP7_75t_L [list A $selected B [inverted registers.write]]]

# ----------------------------------------------------------------------
# Override in front of the capture registers
# ----------------------------------------------------------------------

# The capture registers sit behind the response's clock gate, so their D
# pins take the response alone and the override needs no enable term.
# The response reaches them late, so the field gates are SLVT and take
# it on their fastest input.
proc capture_register {name} {
  set inst [register $name]
  set clock_driver [driver [pin_net $inst CLK]]
  while {![string match ICG* [[$clock_driver getMaster] getName]]} {
    if {![string match BUF* [[$clock_driver getMaster] getName]]} {
      error "eco: $name is not clocked through a clock gate"
    }
    set clock_driver [driver [pin_net $clock_driver A]]
  }
  return $inst
}

set field_start [dict create]
set error_register [capture_register registers.acknowledge_error]
dict set field_start eco_revision_error_next [driver [pin_net $error_register D]]
reconnect $error_register D [gate error_next AND2x2_ASAP7_75t_SL [list A [pin_net $error_register D] B $unselected]]

foreach bit {8 9 12} {
  set data_register [capture_register registers.acknowledge_read_data\[$bit\]]
  dict set field_start eco_revision_data${bit}_next [driver [pin_net $data_register D]]
  reconnect $data_register D [gate data${bit}_next OR2x2_ASAP7_75t_SL [list A [pin_net $data_register D] B $read]]
}

# Each metal bit is its own tie-low cell, with a tie-high cell beside it
# whose output stays open until a metal-only change takes it.
set metal_gates {}
foreach bit {0 1 2 3} {
  set low  [new_cell "registers.revision_ties.bit_ties\\\[$bit\\\].low" TIELOx1_ASAP7_75t_R]
  set high [new_cell "registers.revision_ties.bit_ties\\\[$bit\\\].high" TIEHIx1_ASAP7_75t_R]
  set metal [odb::dbNet_create $block "registers.metal_field\\\[$bit\\\]"]
  [$low findITerm L] connect $metal
  touch $metal
  set data_register [capture_register registers.acknowledge_read_data\[$bit\]]
  dict set field_start eco_revision_data${bit}_next [driver [pin_net $data_register D]]
  reconnect $data_register D [gate data${bit}_next AO21x2_ASAP7_75t_SL [list A1 $read A2 $metal B [pin_net $data_register D]]]
  lappend metal_gates [list $low $high [$block findInst eco_revision_data${bit}_next]]
}
set revision_cells [llength $added]
puts "eco: $revision_cells REVISION cells added, [llength $touched] nets touched"

# ----------------------------------------------------------------------
# Spare groups: grid
# ----------------------------------------------------------------------

# Tiles of at most SPARE_PITCH on a side cover the core. Each tile that
# holds rows gets a group at the centre of its row area, and a group is
# dropped again where the others already reach every row site within
# SPARE_REACH, which leaves room for legalization below the 20 um rule.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set core  [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set tile_rows [expr {int(ceil(double($core_height) / $pitch))}]
set tile_width  [expr {double($core_width) / $columns}]
set tile_height [expr {double($core_height) / $tile_rows}]

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $tile_row * $tile_height}]
    set x1 [expr {$x0 + $tile_width}]
    set y1 [expr {$y0 + $tile_height}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach box $row_boxes {
      lassign $box bx0 by0 bx1 by1
      set ix0 [expr {max($bx0, $x0)}]
      set iy0 [expr {max($by0, $y0)}]
      set ix1 [expr {min($bx1, $x1)}]
      set iy1 [expr {min($by1, $y1)}]
      if {$ix1 <= $ix0 || $iy1 <= $iy0} continue
      set part [expr {double($ix1 - $ix0) * ($iy1 - $iy0)}]
      set area  [expr {$area + $part}]
      set sum_x [expr {$sum_x + $part * ($ix0 + $ix1) / 2.0}]
      set sum_y [expr {$sum_y + $part * ($iy0 + $iy1) / 2.0}]
    }
    if {$area > 0} {
      lappend candidates [list $area [expr {int($sum_x / $area)}] [expr {int($sum_y / $area)}]]
    }
  }
}

# Row sites sampled every um, each with the candidates that reach it
set step [ord::microns_to_dbu 1.0]
set samples {}
foreach box $row_boxes {
  lassign $box bx0 by0 bx1 by1
  set y [expr {($by0 + $by1) / 2}]
  for {set x [expr {$bx0 + $step / 2}]} {$x < $bx1} {incr x $step} {
    lappend samples [list $x $y]
  }
}
set reached_by [dict create]
set count [llength $candidates]
set cover [lrepeat $count 0]
set sample_index 0
set uncovered 0
foreach sample $samples {
  lassign $sample x y
  set reaching {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $candidates $index] area cx cy
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      lappend reaching $index
    }
  }
  if {[llength $reaching] == 0} {
    incr uncovered
  }
  dict set reached_by $sample_index $reaching
  incr sample_index
}
puts "eco: [llength $samples] row samples, $count tile candidates, $uncovered samples out of reach"

# Drop the candidates with the least row area first.
set reaches [lrepeat $count {}]
dict for {sample reaching} $reached_by {
  foreach index $reaching {
    lset reaches $index [concat [lindex $reaches $index] $sample]
  }
}
set order [lsort -real -index 0 -indices $candidates]
set reach_count [dict create]
dict for {sample reaching} $reached_by {
  dict set reach_count $sample [llength $reaching]
}
set kept [lrepeat $count 1]
foreach index $order {
  set needed 0
  foreach sample [lindex $reaches $index] {
    if {[dict get $reach_count $sample] <= 1} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    lset kept $index 0
    foreach sample [lindex $reaches $index] {
      dict incr reach_count $sample -1
    }
  }
}
set plan {}
for {set index 0} {$index < $count} {incr index} {
  if {[lindex $kept $index]} {
    lassign [lindex $candidates $index] area cx cy
    lappend plan [list grid $cx $cy]
  }
}
puts "eco: [llength $plan] grid groups"

# ----------------------------------------------------------------------
# Spare groups: macro channels
# ----------------------------------------------------------------------

# A channel is the gap between two macros that face each other closer
# than the grid pitch, with no macro between them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set channels 0
foreach first $macro_boxes {
  lassign $first ax0 ay0 ax1 ay1 a_name
  foreach second $macro_boxes {
    lassign $second bx0 by0 bx1 by1 b_name
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$gap_x > 0 && $gap_x < $pitch && $overlap_y > 0} {
      set box [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$gap_y > 0 && $gap_y < $pitch && $overlap_x > 0} {
      set box [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    lassign $box cx0 cy0 cx1 cy1
    set between 0
    foreach other $macro_boxes {
      lassign $other ox0 oy0 ox1 oy1 o_name
      if {$o_name in [list $a_name $b_name]} continue
      if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
        set between 1
      }
    }
    if {$between} continue
    puts "eco: channel between $a_name and $b_name"
    lappend plan [list channel [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
    incr channels
  }
}
puts "eco: $channels channel groups, [llength $plan] groups in all"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Every input of a group is tied to the group's own tie-low cell, and
# every output is left open. The flip-flops have no scan pins, so no
# spare joins a chain, and their clock pins are tied as the rest.
set composition {
  dff   DFFHQNx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L   3
  nor2  NOR2x1_ASAP7_75t_L    3
  aoi21 AOI21x1_ASAP7_75t_L   2
  oai21 OAI21x1_ASAP7_75t_L   2
  ao22  AO22x1_ASAP7_75t_L    2
  xor2  XOR2xp5_ASAP7_75t_L   1
  inv   INVx1_ASAP7_75t_L     2
  buf   BUFx2_ASAP7_75t_L     2
}
set tie_master TIELOx1_ASAP7_75t_L

# The router holds every start wire, so new cells go where one M2 track
# inside the row stays free along them. Their pins then drop onto that
# track, and a group's tie net runs along it.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set tech [$db getTech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set track_y [lsort -integer [[$block findTrackGrid $m2] getGridY]]
set wire_half [expr {[$m2 getWidth] / 2}]

proc tracks_under {y0 y1} {
  set first [lsearch -sorted -integer -bisect $::track_y [expr {$y0 - $::wire_half - 1}]]
  set last  [lsearch -sorted -integer -bisect $::track_y [expr {$y1 + $::wire_half}]]
  set result {}
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    set y [lindex $::track_y $index]
    if {$y + $::wire_half > $y0 && $y - $::wire_half < $y1} {
      lappend result $index
    }
  }
  return $result
}

set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([$via getBottomLayer] ne $m1 && [$via getBottomLayer] ne $m2)} continue
    } elseif {[$shape getTechLayer] ne $m2} {
      continue
    }
    foreach track [tracks_under [$shape yMin] [$shape yMax]] {
      lappend taken($track) [list [expr {[$shape xMin] / $site_width - 2}] [expr {[$shape xMax] / $site_width + 2}]]
    }
  }
}

# Free runs: sites under fill and decap cells along one free inner track
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fills_by_row [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
set clear_runs {}
dict for {row row_fills} $fills_by_row {
  set fill_sites {}
  foreach fill [lsort -integer -index 0 $row_fills] {
    lassign $fill x0 x1 inst
    set first [expr {$x0 / $site_width}]
    set last  [expr {$x1 / $site_width}]
    if {[llength $fill_sites] > 0 && [lindex $fill_sites end 1] == $first} {
      lset fill_sites end 1 $last
    } else {
      lappend fill_sites [list $first $last]
    }
  }
  set row_y0 [expr {$row * $row_height}]

  # Fill sites are cut where more than SPARE_TAKEN_TRACKS of the row's
  # tracks are taken, which leaves every pin a way in. Cells with M2 of
  # their own (the flip-flop) go only where no track is taken.
  set row_tracks [tracks_under $row_y0 [expr {$row_y0 + $row_height}]]
  set open_sites {}
  foreach interval $fill_sites {
    lassign $interval start end
    array unset site_taken
    foreach track $row_tracks {
      if {![info exists taken($track)]} continue
      foreach block_interval $taken($track) {
        lassign $block_interval block_start block_end
        for {set site [expr {max($start, $block_start)}]} {$site < min($end, $block_end)} {incr site} {
          incr site_taken($site)
        }
      }
    }
    set open_start ""
    set clear_start ""
    for {set site $start} {$site <= $end} {incr site} {
      if {$site < $end && ![info exists site_taken($site)]} {
        if {$clear_start eq ""} {
          set clear_start $site
        }
      } elseif {$clear_start ne ""} {
        if {$site - $clear_start > 2} {
          lappend clear_runs [list $row $clear_start $site]
        }
        set clear_start ""
      }
      if {$site < $end && (![info exists site_taken($site)] || $site_taken($site) <= $::env(SPARE_TAKEN_TRACKS))} {
        if {$open_start eq ""} {
          set open_start $site
        }
      } elseif {$open_start ne ""} {
        lappend open_sites [list $open_start $site]
        set open_start ""
      }
    }
  }
  set fill_sites $open_sites
  foreach track [tracks_under [expr {$row_y0 + $::env(SPARE_TRACK_INSET)}] [expr {$row_y0 + $row_height - $::env(SPARE_TRACK_INSET)}]] {
    set blocked {}
    if {[info exists taken($track)]} {
      set blocked [lsort -integer -index 0 $taken($track)]
    }
    foreach interval $fill_sites {
      lassign $interval start end
      foreach block_interval $blocked {
        lassign $block_interval block_start block_end
        if {$block_end <= $start || $block_start >= $end} continue
        if {$block_start - $start > 2} {
          lappend runs [list $row $start $block_start]
        }
        set start [expr {max($start, $block_end)}]
      }
      if {$end - $start > 2} {
        lappend runs [list $row $start $end]
      }
    }
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [expr {[[$row getBBox] yMin] / $row_height}] [$row getOrient]
}
puts "eco: [llength $runs] free runs along open M2 tracks, [llength $clear_runs] under clear M2"

proc has_m2 {master} {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::m2} {
      return 1
    }
  }
  return 0
}

# New cells are packed into the runs nearest to their point, a site apart
# and a site in from each end, so that a group stays compact and its pins
# clear of the neighbours' pin vias. Sites already taken by a new cell
# are skipped, since runs of several tracks share a row.
set removed_fill 0
set used_sites [dict create]

proc site_free {row first last} {
  if {[dict exists $::used_sites $row]} {
    foreach used [dict get $::used_sites $row] {
      lassign $used used_first used_last
      if {$first < $used_last && $last > $used_first} {
        return 0
      }
    }
  }
  return 1
}

proc pack {insts x y} {
  set plain {}
  set own_m2 {}
  foreach inst $insts {
    if {[has_m2 [$inst getMaster]]} {
      lappend own_m2 $inst
    } else {
      lappend plain $inst
    }
  }
  pack_runs $own_m2 $x $y clear_runs
  pack_runs $plain $x $y runs
}

proc pack_runs {insts x y run_list} {
  upvar #0 $run_list runs
  set order {}
  set index 0
  foreach run $runs {
    lassign $run row start end
    set run_x [expr {($start + $end) * $::site_width / 2}]
    set run_y [expr {$row * $::row_height + $::row_height / 2}]
    lappend order [list [expr {abs($run_x - $x) + abs($run_y - $y)}] $index]
    incr index
  }
  set pending $insts
  foreach entry [lsort -integer -index 0 $order] {
    if {[llength $pending] == 0} break
    lassign [lindex $runs [lindex $entry 1]] row start end
    set site [expr {$start + 1}]
    set left {}
    foreach inst $pending {
      set width [expr {[[$inst getMaster] getWidth] / $::site_width}]
      while {$site + $width + 1 <= $end && ![site_free $row [expr {$site - 1}] [expr {$site + $width + 1}]]} {
        incr site
      }
      if {$site + $width + 1 <= $end} {
        $inst setOrient [dict get $::row_orient $row]
        $inst setLocation [expr {$site * $::site_width}] [expr {$row * $::row_height}]
        $inst setPlacementStatus PLACED
        free_fill $row $site [expr {$site + $width}]
        dict lappend ::used_sites $row [list $site [expr {$site + $width}]]
        incr site [expr {$width + 1}]
      } else {
        lappend left $inst
      }
    }
    set pending $left
  }
  if {[llength $pending] > 0} {
    error "eco: no free run for [llength $pending] new cells near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}

# Fill and decap cells under a new cell give way, and filler placement
# closes the gaps again at the end.
proc free_fill {row first last} {
  set x0 [expr {$first * $::site_width}]
  set x1 [expr {$last * $::site_width}]
  set kept {}
  foreach fill [dict get $::fills_by_row $row] {
    lassign $fill fx0 fx1 inst
    if {$fx1 > $x0 && $fx0 < $x1} {
      odb::dbInst_destroy $inst
      incr ::removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set ::fills_by_row $row $kept
}

# REVISION cells start at the mean of the cells that they connect, and
# each metal bit's tie cells beside the gate that takes the bit. A
# field gate starts at the driver of its response bit, so that the long
# wire to the capture register is driven by the faster gate.
set revision_insts [lrange $added 0 [expr {$revision_cells - 1}]]
foreach inst $revision_insts {
  if {[string match "registers.revision_ties*" [$inst getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  if {[dict exists $field_start [$inst getName]]} {
    lassign [[dict get $field_start [$inst getName]] getLocation] x y
    set count 1
  }
  set group [list $inst]
  foreach bit_cells $metal_gates {
    lassign $bit_cells low high gate
    if {$gate eq $inst} {
      lappend group $low $high
    }
  }
  pack $group [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

set plan_file [open $::env(SPARE_PLAN) w]
puts $plan_file "# cells [join [lmap {kind_name master number} $composition {string cat $kind_name=$number}]] tie=1"
puts $plan_file "group,kind,x_um,y_um"
set spares {}
set group_index 0
set group_centres {}

proc add_group {kind x y} {
  set group [format %02d $::group_index]
  set tie [new_cell spare_${group}_tie $::tie_master]
  set low [odb::dbNet_create $::block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind_name master number} $::composition {
    for {set k 0} {$k < $number} {incr k} {
      set inst [new_cell spare_${group}_${kind_name}_$k $master]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
  }
  touch $low
  pack $members $x $y
  set x0 ""
  foreach inst $members {
    $inst setDoNotTouch 1
    lappend ::spares $inst
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  $low setDoNotTouch 1
  lappend ::group_centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  puts $::plan_file "$group,$kind,[format %.3f [ord::dbu_to_microns $x]],[format %.3f [ord::dbu_to_microns $y]]"
  incr ::group_index
}

foreach entry $plan {
  add_group {*}$entry
}

# A group packed away from its point can leave row sites beyond the
# limit. The first such site gets a further group, until none is left.
set limit [ord::microns_to_dbu [expr {$::env(SPARE_LIMIT) - 1.0}]]
while 1 {
  set beyond ""
  foreach sample $samples {
    lassign $sample x y
    set reached 0
    foreach centre $group_centres {
      lassign $centre cx cy
      if {abs($x - $cx) + abs($y - $cy) <= $limit} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      set beyond $sample
      break
    }
  }
  if {$beyond eq ""} break
  puts "eco: row site at [ord::dbu_to_microns [lindex $beyond 0]] [ord::dbu_to_microns [lindex $beyond 1]] beyond reach, one more group"
  add_group reach {*}$beyond
}
close $plan_file
puts "eco: $group_index spare groups, [llength $spares] spare cells, $removed_fill fill cells removed"
global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The new cells stand on legal sites already, so the legalizer only
# confirms them with every start cell locked.
detailed_placement
moved_cells legalization
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
moved_cells fill
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
check_placement

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

# New cells' nets and every net whose pins changed lose their wires. The
# router session that follows routes them alone.
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
set net_file [open $::env(PNR_DIR)/6_1_route_nets.txt w]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $net_file [$net getName]
}
close $net_file
puts "eco: [llength $touched] nets to route"
report_figures spares_placed

write_db  $::env(PNR_DIR)/6_1_patched.odb
write_def $::env(PNR_DIR)/6_1_patched.def
