# ----------------------------------------------------------------------
# scan_stitch.tcl  Sixteen balanced chains stitched by location
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/1_5_scan_swap.odb
source flow/setup.tcl

# ----------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set test_mode   [$block findNet test_mode]
if {$test_mode eq "NULL"} {
  error "no test_mode net"
}

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# A flop's domain is the clock port found by walking back from its CLK
# pin through clock gates, buffers and inverters.
proc clock_source {net} {
  global source_of
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[info exists source_of($net)]} {
      set source_of($start) $source_of($net)
      return $source_of($net)
    }
    foreach bterm [$net getBTerms] {
      set source_of($start) [$bterm getName]
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "no clock port behind net [$start getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  lappend flops [list $inst $domain [$box xCenter] [$box yCenter]]
}

set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# The pclk flops come first and the clk flops after them, so that only
# one chain changes clock. Within a domain the flops are taken in strips
# from left to right, one strip for each chain's share.
set order {}
foreach domain {pclk clk} {
  set members [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $flops $domain]]
  set order [concat $order $members]
}
set others [lsearch -all -inline -index 1 -not -regexp $flops {^p?clk$}]
if {[llength $others] > 0} {
  error "scan flops on clocks other than clk and pclk: [llength $others]"
}

# Flops behind one clock gate follow each other, in groups ordered by
# their mean y and each group along y, so that most scan hops stay
# inside one branch of the tree, where skew is small and hold holds
# without buffers.
proc order_by_gate {part descending} {
  set groups {}
  foreach member $part {
    dict lappend groups [[[lindex $member 0] findITerm CLK] getNet] $member
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 3]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 3 $members]]
  }
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set ordered {}
  foreach entry [lsort -integer $direction -index 0 $keyed] {
    set ordered [concat $ordered [lindex $entry 1]]
  }
  return $ordered
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last  [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set members {}
  foreach domain {pclk clk} {
    set part [lsearch -all -inline -index 1 -exact [lrange $order $first $last] $domain]
    set members [concat $members [order_by_gate $part [expr {$chain % 2}]]]
  }

  # A chain never ends on a synchronizer's first stage.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match *sync_first* [[lindex $members $index 0] getName]]} break
  }
  if {$index != $end} {
    set keeper [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $keeper]]
  }
  lappend chains $members
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set and_master    [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net    [port_net $block "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_flop   ""

  foreach member $members {
    lassign $member flop domain x y

    # A lockup latch, open while the launching clock is low, holds the
    # last bit of one domain for half a cycle where the chain changes
    # clock.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      incr latches
    }

    [$flop findITerm SI] connect $previous_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $output
    }
    set previous_net    $output
    set previous_domain $domain
    set previous_flop   $flop
  }

  # scan_out is held low in functional mode, as the RTL ties it, by an
  # AND with test_mode in place of the RTL's constant driver. test_mode
  # stands still through every test mode, where scan_en would give a
  # path from one shift-mode port budget straight into another.
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach pin [$driver getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  set box [$previous_flop getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  # Port buffer. buffer_ports passes over outputs that case analysis
  # holds constant, as test_mode does to this gate in functional mode.
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gate_net
  [$port_buffer findITerm Y] connect $out_net
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  $port_buffer setDoNotTouch 1

  puts "scan chain $chain: [llength $members] flops, from [[lindex $members 0 0] getName] to [$previous_flop getName]"
}

puts "scan stitch: $total flops in $chain_count chains, $latches lockup latches"
global_connect

write_db $::env(PNR_DIR)/2_1_scan_stitch.odb
