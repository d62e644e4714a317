# ----------------------------------------------------------------------
# scan_swap.tcl  Every flip-flop becomes its scan twin
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/1_4_pdn.odb
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# DFFHQNxN and SDFHxN share D, CLK and QN, and SDFH adds SE and SI. The
# masters differ in their pins, so each flop is made anew under its own
# name with the same nets. The scan flop has no asynchronous reset, so
# the reset synchronizers' flops stay as they are and are left out of
# the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]
            && ![string match SDFH* $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}

# ----------------------------------------------------------------------
# Test enable of the inferred clock gates
# ----------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low,
# which would stop every register behind them during shift. Each such
# gate takes scan_en, as the gates of the RTL do.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
    error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
  incr opened
}

puts "scan swap: $swapped flip-flops swapped, [llength $kept] sequential cells kept"
puts "scan swap: $opened inferred clock gates take scan_en"
foreach entry $kept {
  puts "scan swap: kept $entry"
}

global_connect

write_db  $::env(PNR_DIR)/1_5_scan_swap.odb
write_def $::env(PNR_DIR)/1_5_scan_swap.def
