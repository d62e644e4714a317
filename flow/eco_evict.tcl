# ----------------------------------------------------------------------
# eco_evict.tcl  Release 1.1 EVICT interrupt on the routed release 1.0
# ----------------------------------------------------------------------

set input_db $::env(ECO_START).odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

read_spef -corner ss $::env(ECO_START).spef
read_spef -corner ff $::env(ECO_START).spef
report_figures eco_evict_start

set db    [ord::get_db]
set block [ord::get_db_block]
set start_status [dict create]
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
}

# No cell of the start database may move.
proc moved_cells {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_location $name] && [dict get $::start_location $name] ne [$inst getLocation]} {
      lappend moved "$name [dict get $::start_location $name] -> [$inst getLocation]"
    }
  }
  puts "eco: [llength $moved] start cells moved after $step"
  foreach line [lrange $moved 0 9] {
    puts "  $line"
  }
}

# Every start cell stays locked until the files are written, so that
# neither repair nor the legalizer moves it.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# The global route follows every edit from here on.
global_route -start_incremental

# ----------------------------------------------------------------------
# Lookups by register and port name
# ----------------------------------------------------------------------

# Registers keep the RTL's names with a suffix for their kind, and drive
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

# The input buffer's output, which the other loads of the port use
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "eco: port $port has no input buffer"
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects, and
# the legalizer takes it from there.
set added {}
set touched {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc gate {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_evict_$name]
  set output [odb::dbNet_create $::block eco_evict_${name}_out]
  [$inst findITerm Y] connect $output
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  touch $output
  lappend ::added $inst
  return $output
}

# A new register copies its neighbour's cell, clock and scan enable, and
# enters the neighbour's chain just ahead of it. Its D pin is connected
# once its next-state gates exist.
proc flop {name neighbour} {
  set next [register $neighbour]
  set inst [odb::dbInst_create $::block [$next getMaster] $name]
  set output [odb::dbNet_create $::block "eco_evict_[regsub -all {[^A-Za-z0-9]+} $name _]out"]
  set scan_in [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  foreach {pin net} [list QN $output CLK [pin_net $next CLK] SE [pin_net $next SE] SI $scan_in] {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  dict set ::registers [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] ""] $inst
  return $output
}

proc next_state {name net} {
  [[register $name] findITerm D] connect $net
  touch $net
}

proc reconnect {inst pin net} {
  touch [pin_net $inst $pin]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Event
# ----------------------------------------------------------------------

# A hit replaces a valid entry when stage B holds a replacement.
set valid_n   [inverted aggressors.b_valid]
set replace_n [inverted aggressors.b_replace]
set evict_n   [gate evict_n OR2x2_ASAP7_75t_L  [list A $valid_n B $replace_n]]
set evict     [gate evict   NOR2x1_ASAP7_75t_L [list A $valid_n B $replace_n]]

# ----------------------------------------------------------------------
# IRQ_STATUS bit 3
# ----------------------------------------------------------------------

# Bit 2's next state is INV(AO331) with the DROP event on A1 and B1, its
# own output on A2 and A3, its write data on B2, and the clear strobe and
# the reset term, which every bit shares, on B3 and C.
set bit2_next [driver [pin_net [register registers.interrupt_status\[2\]] D]]
expect_master $bit2_next INV*
set bit2_gate [driver [pin_net $bit2_next A]]
expect_master $bit2_gate AO331*
set clear_strobe [pin_net $bit2_gate B3]
set reset_term   [pin_net $bit2_gate C]
foreach bit {0 1} {
  set other [driver [pin_net [driver [pin_net [register registers.interrupt_status\[$bit\]] D]] A]]
  set inputs {}
  foreach iterm [$other getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$clear_strobe ni $inputs || $reset_term ni $inputs} {
    error "eco: IRQ_STATUS bit $bit does not share the clear strobe and reset term of bit 2"
  }
}

set status_n [flop {registers.interrupt_status\[3\]$_DFF_P_} registers.interrupt_status\[2\]]
set write_bit [gate write_bit INVx1_ASAP7_75t_L [list A [inverted registers.write_data\[3\]]]]
set status_hold [gate status_hold AO331x1_ASAP7_75t_L [list A1 $evict_n A2 $status_n A3 $status_n \
  B1 $evict_n B2 $write_bit B3 $clear_strobe C $reset_term]]
next_state registers.interrupt_status\[3\] [gate status_next INVx1_ASAP7_75t_L [list A $status_hold]]

# ----------------------------------------------------------------------
# IRQ_STATUS read
# ----------------------------------------------------------------------

# register_read[3] takes bit 3 in DECODE (state 1) for register index 3
# outside the thresholds. Release 1.0 reads 0 there, so the new term is
# ORed into the old next state.
set state0    [gate state0 INVx1_ASAP7_75t_L [list A [inverted registers.state\[0\]]]]
set decode    [gate decode AND3x1_ASAP7_75t_L [list A $state0 B [inverted registers.state\[1\]] C [inverted registers.state\[2\]]]]
set address4  [gate address4 INVx1_ASAP7_75t_L [list A [inverted registers.address\[4\]]]]
set index3    [gate index3 NOR3x1_ASAP7_75t_L [list A $address4 B [inverted registers.address\[3\]] C [inverted registers.address\[2\]]]]
set decode3   [gate decode3 AND2x2_ASAP7_75t_L [list A $decode B $index3]]
set upper     [gate upper AND5x1_ASAP7_75t_L [list A [inverted registers.address\[15\]] B [inverted registers.address\[14\]] \
  C [inverted registers.address\[13\]] D [inverted registers.address\[12\]] E [inverted registers.address\[11\]]]]
set upper9    [gate upper9 AND3x1_ASAP7_75t_L [list A $upper B [inverted registers.address\[10\]] C [inverted registers.address\[9\]]]]
set aligned   [gate aligned AND2x2_ASAP7_75t_L [list A [inverted registers.address\[1\]] B [inverted registers.address\[0\]]]]
set address8  [gate address8 INVx1_ASAP7_75t_L [list A [inverted registers.address\[8\]]]]
set threshold [gate threshold AND4x1_ASAP7_75t_L [list A $upper9 B $aligned C $address8 D [inverted registers.address\[7\]]]]
set register  [gate register INVx1_ASAP7_75t_L [list A $threshold]]
set status    [gate status INVx1_ASAP7_75t_L [list A $status_n]]

set read_flop [register registers.register_read\[3\]]
set read_next [gate read_next AO31x2_ASAP7_75t_L [list A1 $decode3 A2 $register A3 $status B [pin_net $read_flop D]]]
reconnect $read_flop D $read_next

# ----------------------------------------------------------------------
# Register file clock gate
# ----------------------------------------------------------------------

# The gate also opens for the event, and for bit 3 while the APB side is
# in reset, so that the bit can be cleared.
set registers_gate [$block findInst registers.registers_gate.gate]
expect_master $registers_gate ICG*
set apb_reset [gate apb_reset AND2x2_ASAP7_75t_L [list A [inverted registers.apb_reset_state_sync.sync_second] B $status]]
set enable [gate gate_enable OR3x1_ASAP7_75t_L [list A [pin_net $registers_gate ENA] B $evict C $apb_reset]]
reconnect $registers_gate ENA $enable

# ----------------------------------------------------------------------
# Bridge: synchronizer, IRQ_ENABLE bit 3, irq and PRDATA
# ----------------------------------------------------------------------

# Bit 2's synchronizer first stage is NOR2 of the bridge's reset term and
# the status.
set sync2_first [driver [pin_net [register bridge.interrupt_sync\[2\].status_sync.sync_first] D]]
expect_master $sync2_first NOR2*
set bridge_reset [pin_net $sync2_first A]

set first_n [flop {bridge.interrupt_sync\[3\].status_sync.sync_first$_DFF_P_} \
  bridge.interrupt_sync\[2\].status_sync.sync_first]
set seen_n  [flop {bridge.interrupt_sync\[3\].status_sync.sync_second$_DFF_P_} \
  bridge.interrupt_sync\[2\].status_sync.sync_second]
next_state bridge.interrupt_sync\[3\].status_sync.sync_first \
  [gate sync_first NOR2x1_ASAP7_75t_R [list A $bridge_reset B $status_n]]
next_state bridge.interrupt_sync\[3\].status_sync.sync_second \
  [gate sync_second NOR2x1_ASAP7_75t_R [list A $first_n B $bridge_reset]]

# Bit 2 of IRQ_ENABLE is AO32 of the local select, pwrite and pwdata[2],
# or its own value and the hold term.
set enable2_gate [driver [pin_net [register bridge.irq_enable\[2\]] D]]
expect_master $enable2_gate AO32*
set local_select [pin_net $enable2_gate A1]
set write_net    [pin_net $enable2_gate A2]
set hold_term    [pin_net $enable2_gate B2]

set enable_n [flop {bridge.irq_enable\[3\]$_DFFE_PP_} bridge.irq_enable\[2\]]
set enable3  [gate enable3 INVx1_ASAP7_75t_R [list A $enable_n]]
next_state bridge.irq_enable\[3\] [gate enable_next AO32x1_ASAP7_75t_R [list A1 $local_select A2 $write_net \
  A3 [port_net pwdata\[3\]] B1 $enable3 B2 $hold_term]]

# irq is NOR2 of the reset term and the OA332 of the three enabled bits.
set irq_gate [driver [pin_net [register bridge.irq] D]]
expect_master $irq_gate NOR2*
if {[pin_net $irq_gate A] ne $bridge_reset} {
  error "eco: bridge.irq does not take the bridge's reset term on A"
}
set irq_terms [pin_net $irq_gate B]
expect_master [driver $irq_terms] OA332*
set irq_next [gate irq_terms OA21x2_ASAP7_75t_R [list A1 $seen_n A2 $enable_n B $irq_terms]]
reconnect $irq_gate B $irq_next

# PRDATA[3] returns IRQ_ENABLE bit 3 on a local read, as bit 2 does.
set prdata2_gate [driver [pin_net [register bridge.prdata\[2\]] D]]
expect_master $prdata2_gate AO32*
if {[pin_net $prdata2_gate A1] ne $local_select} {
  error "eco: bridge.prdata[2] does not take the local select on A1"
}
set read_n [pin_net $prdata2_gate A2]
set prdata_flop [register bridge.prdata\[3\]]
set prdata_next [gate prdata_next AO31x2_ASAP7_75t_R [list A1 $local_select A2 $read_n A3 $enable3 \
  B [pin_net $prdata_flop D]]]
reconnect $prdata_flop D $prdata_next

puts "eco: [llength $added] cells added, [llength $touched] nets touched"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Fill and decap cells give way around each new cell's start point. Every
# other cell of the start database is locked while the legalizer runs.
set fill_window [ord::microns_to_dbu $::env(ECO_FILL_WINDOW)]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fills $inst
  }
}
set removed_fill 0
foreach inst $added {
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
  set x [expr {$x / max($count, 1)}]
  set y [expr {$y / max($count, 1)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] > $x - $fill_window && [$box xMin] < $x + $fill_window
        && [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $fill
      incr removed_fill
    } else {
      lappend kept $fill
    }
  }
  set fills $kept
}
puts "eco: $removed_fill fill cells removed"

global_connect

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

moved_cells edits

# Repair may buffer and size only what the ECO added or touched.
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0 && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
moved_cells repair

detailed_placement
moved_cells legalization
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The router keeps every wire it is given, so the touched nets lose
# theirs and are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
moved_cells fill
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
file mkdir $::env(PNR_DIR)/reports
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $::env(PNR_DIR)/reports/eco_evict_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer

# ----------------------------------------------------------------------
# Checks and files
# ----------------------------------------------------------------------

set output $::env(PNR_DIR)/6_final
source flow/finish.tcl
