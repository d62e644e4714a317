# ----------------------------------------------------------------------
# metal_trial.tcl  Metal revision 1 on a copy of release 1.3
# ----------------------------------------------------------------------

# Metal revision bit 0 moves from its tie-low cell to the tie-high cell
# beside it. No cell is added, removed or moved, so every base layer
# stays as it is, and the new wiring is routed as release 1.3's was.
set input_db $::env(TRIAL_START).odb
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set bit $::env(TRIAL_BIT)
set low   [$block findInst "registers.revision_ties.bit_ties\\\[$bit\\\].low"]
set high  [$block findInst "registers.revision_ties.bit_ties\\\[$bit\\\].high"]
set field [$block findNet "registers.metal_field\\\[$bit\\\]"]
if {$low eq "NULL" || $high eq "NULL" || $field eq "NULL"} {
  error "trial: metal revision bit $bit has no tie cells or field net"
}
if {[[$high findITerm H] getNet] ne "NULL"} {
  error "trial: the tie-high cell of bit $bit is already connected"
}

# The field's loads go to the tie-high cell, and the tie-low output is
# left open, as the tie-high output was. Both tie cells are dont_touch,
# which is lifted for the reconnection and set again.
$low setDoNotTouch 0
$high setDoNotTouch 0
set loads {}
foreach iterm [$field getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 0} {
  error "trial: the field net of bit $bit has no load"
}
set raised [odb::dbNet_create $block "registers.metal_field_high\\\[$bit\\\]"]
[$high findITerm H] connect $raised
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $raised
}
if {[$field getWire] ne "NULL"} {
  odb::dbWire_destroy [$field getWire]
}
[$low findITerm L] disconnect
odb::dbNet_destroy $field
$low setDoNotTouch 1
$high setDoNotTouch 1
puts "trial: bit $bit moved to [$high getName], [llength $loads] loads"

set handle [open $::env(PNR_DIR)/6_1_route_nets.txt w]
puts $handle [$raised getName]
close $handle
write_db  $::env(PNR_DIR)/6_1_patched.odb
write_def $::env(PNR_DIR)/6_1_patched.def
