# ----------------------------------------------------------------------
# metal1_stage.tcl  Eviction flag in metal on release 1.3's layout
# ----------------------------------------------------------------------

# Spare cells and tie cells are reconnected; no cell is added, removed,
# moved or resized. The cells and nets come from scripts/metal1_find.py,
# and each is checked again here before anything changes.
set input_db $::env(METAL1_START).odb
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set handle [open $::env(METAL1_FOUND)]
set found [dict create]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set found [lindex $line 0] [lindex $line 1]
}
close $handle

proc fail {message} {
  error "metal1: $message"
}

proc item {key} {
  if {![dict exists $::found $key]} {
    fail "$key was not found"
  }
  return [dict get $::found $key]
}

proc instance {key pattern} {
  set name [item $key]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "$key $name is not in the layout"
  }
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "$key $name is [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc net {key} {
  set name [item $key]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "$key $name is not in the layout"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ----------------------------------------------------------------------
# Spares, free and tied
# ----------------------------------------------------------------------

set spares [dict create \
  flag_dff   DFFHQNx1_* \
  flag_oai21 OAI21* \
  flag_nor2  NOR2* \
  flag_mux   AO22* \
  flag_inv   INV* \
  join_ao22  AO22*]
set tie_nets {}
dict for {key pattern} $spares {
  set inst [instance $key $pattern]
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    fail "$key [$inst getName] is not a spare"
  }
  set tie spare_${group}_low
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set name [pin_net $inst [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && $name ne $tie} {
      fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is on $name, not on $tie"
    }
    if {[$iterm isOutputSignal] && $name ne ""} {
      fail "spare [$inst getName] output [[$iterm getMTerm] getName] is already on $name"
    }
  }
  if {$tie ni $tie_nets} {
    lappend tie_nets $tie
  }
  puts "metal1: $key [$inst getName] ([[$inst getMaster] getName]) is free, tied to $tie"
}

# ----------------------------------------------------------------------
# Start nets
# ----------------------------------------------------------------------

set bit_driver [instance bit60_driver *]
set bit_net [net bit60_net]
if {[pin_net $bit_driver [item bit60_driver_pin]] ne [$bit_net getName]} {
  fail "[$bit_driver getName] does not drive [$bit_net getName]"
}
foreach key {select_net no_evict_net done_net reset_net scan_enable_net clock_leaf chain_end_net field_net} {
  set start($key) [net $key]
  puts "metal1: $key [$start($key) getName], [llength [$start($key) getITerms]] pins"
}

# The leaf must come from the flag's clock gate through the tree.
set gate [instance clock_gate ICG*]
set net_name [$start(clock_leaf) getName]
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    fail "leaf [$start(clock_leaf) getName] has no driver at depth $depth"
  }
  set cell [$driver getInst]
  if {$cell eq $gate} break
  if {![string match {*BUF*} [[$cell getMaster] getName]] && ![string match {*INV*} [[$cell getMaster] getName]]} {
    fail "leaf [$start(clock_leaf) getName] passes through [$cell getName], not a clock buffer"
  }
  set net_name [pin_net $cell A]
}
if {$cell ne $gate} {
  fail "leaf [$start(clock_leaf) getName] does not come from [$gate getName]"
}
puts "metal1: leaf [$start(clock_leaf) getName] comes from [$gate getName] through $depth buffers"

set chain_gate [instance chain_gate AND2*]
if {[pin_net $chain_gate A] ne [$start(chain_end_net) getName]} {
  fail "[$chain_gate getName] is not on [$start(chain_end_net) getName]"
}
set low  [instance field_low TIELO*]
set high [instance field_high TIEHI*]
if {[pin_net $low L] ne [$start(field_net) getName] || [pin_net $high H] ne ""} {
  fail "METAL bit 0 is not on its tie-low cell with the tie-high cell open"
}

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

set changed {}
foreach key [dict keys $spares] {
  set spare($key) [instance $key *]
  $spare($key) setDoNotTouch 0
}
foreach inst [list $low $high] {
  $inst setDoNotTouch 0
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 0
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name already exists"
  }
  return [odb::dbNet_create $::block $name]
}

set flag_d    [new_net metal1_flag_d]
set flag_qn   [new_net metal1_flag_qn]
set flag_next [new_net metal1_flag_next]
set flag_hold [new_net metal1_flag_hold]
set evicted   [new_net metal1_evicted]
set bit_old   [new_net metal1_bit60_old]

# flag: next = evict | flag & !occasion_done, held low in reset; the
# scan multiplexer takes the chain's end while scan_en is high
join_pin $spare(flag_dff)   CLK $start(clock_leaf)
join_pin $spare(flag_dff)   QN  $flag_qn
join_pin $spare(flag_oai21) A1  $flag_qn
join_pin $spare(flag_oai21) A2  $start(done_net)
join_pin $spare(flag_oai21) B   $start(no_evict_net)
join_pin $spare(flag_oai21) Y   $flag_next
join_pin $spare(flag_nor2)  A   $start(reset_net)
join_pin $spare(flag_nor2)  B   $start(scan_enable_net)
join_pin $spare(flag_nor2)  Y   $flag_hold
join_pin $spare(flag_mux)   A1  $flag_next
join_pin $spare(flag_mux)   A2  $flag_hold
join_pin $spare(flag_mux)   B1  $start(chain_end_net)
join_pin $spare(flag_mux)   B2  $start(scan_enable_net)
join_pin $spare(flag_mux)   Y   $flag_d
join_pin $spare(flag_dff)   D   $flag_d
join_pin $spare(flag_inv)   A   $flag_qn
join_pin $spare(flag_inv)   Y   $evicted

# scan_out of the chain through the inverter that restores the polarity
join_pin $chain_gate A $evicted

# bit 60: old | summary select & flag, at the write-data driver
join_pin $bit_driver [item bit60_driver_pin] $bit_old
join_pin $spare(join_ao22) A1 $bit_old
join_pin $spare(join_ao22) A2 $bit_old
join_pin $spare(join_ao22) B1 $start(select_net)
join_pin $spare(join_ao22) B2 $evicted
join_pin $spare(join_ao22) Y  $bit_net

# METAL bit 0 from its tie-low cell to its tie-high cell
join_pin $high H $start(field_net)
[$low findITerm L] disconnect

foreach key [dict keys $spares] {
  $spare($key) setDoNotTouch 1
}
foreach inst [list $low $high] {
  $inst setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

# Every net whose set of pins changed loses its wiring and is routed
# again, with every other net held.
set route {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts "metal1: net $name, $pins pins"
  if {$pins > 1} {
    lappend route $name
  }
}
puts "metal1: [dict size $changed] nets changed their pins, [llength $route] to route"

set handle [open $::env(PNR_DIR)/6_1_route_nets.txt w]
puts $handle [join $route "\n"]
close $handle
write_db  $::env(PNR_DIR)/6_1_patched.odb
write_def $::env(PNR_DIR)/6_1_patched.def
