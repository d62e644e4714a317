# ----------------------------------------------------------------------
# func.sdc  Functional-mode timing constraints of the search engine
# ----------------------------------------------------------------------

# Times in ps, loads in fF, as in the kit's Liberty.

# ======================================================================
# Clocks
# ======================================================================

# The 1,474.56 MHz grade. The 1,536 MHz grade's file sets core_period
# before it reads this one.
if {![info exists core_period]} {
  set core_period 678.168
}
set apb_period   8138.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# tree latencies once built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so their own delays get
# twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# ======================================================================
# Test controls
# ======================================================================

# scan_en is low outside scan shift, so every clock gate follows its own
# enable and every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs that scan_en deselects, so its
# value has no effect, and the integration holds it low in operation.
set_case_analysis 0 [get_ports scan_in*]

# test_mode is low in operation, so the reset synchronizers, not the
# reset pins, drive both reset trees.
set_case_analysis 0 [get_ports test_mode]

# ======================================================================
# clk interfaces
# ======================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# tone stream
set tone_inputs [get_ports {tone_tdata* tone_tvalid tone_tlast}]
set_input_delay  {*}$core_arrival -max 270 $tone_inputs
set_input_delay  {*}$core_arrival -min 0   $tone_inputs
set_output_delay {*}$core_arrival -max 270 [get_ports tone_tready]
set_output_delay {*}$core_arrival -min 0   [get_ports tone_tready]

# report stream
set report_outputs [get_ports {report_tdata* report_tvalid report_tlast}]
set_input_delay  {*}$core_arrival -max 340 [get_ports report_tready]
set_input_delay  {*}$core_arrival -min 0   [get_ports report_tready]
set_output_delay {*}$core_arrival -max 340 $report_outputs
set_output_delay {*}$core_arrival -min 0   $report_outputs

# scan_out is held low by its gate while test_mode is low, and is timed
# on clk alone. Every chain starts and ends in clk, so that no pclk flop
# meets a port of the other clock here.
set_output_delay {*}$core_arrival -max 0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# ======================================================================
# pclk interfaces
# ======================================================================

set apb_arrival [at_mean_arrival pclk]

# APB slave and interrupt
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay  {*}$apb_arrival -max 3600 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 3600 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# ======================================================================
# Resets
# ======================================================================

set_input_delay {*}$core_arrival -max 0    [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0    [get_ports rst_n]
set_input_delay {*}$apb_arrival  -max 3600 [get_ports presetn]
set_input_delay {*}$apb_arrival  -min 0    [get_ports presetn]

# rst_n and presetn are asserted asynchronously and released through
# their reset synchronizers, so their delays above only name a clock and
# they get no hold check. Each reset is held for at least 8 pclk cycles
# (about 96 clk cycles) and every control flip-flop samples its
# synchronizer's output on its own clock, so the assertion only has to
# reach every flip-flop within a few cycles. rst_n is bounded to 4 clk
# periods, and presetn to one pclk period, which is already 12 clk
# periods (12.5 in the 1,536 MHz grade). The release leaves each
# synchronizer on a clock edge and is timed there as an ordinary
# one-cycle path.
set reset_cycles 4
set_max_delay [expr {$reset_cycles * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The path from rst_n through the port gates to tone_tready and
# report_tvalid falls under the same bound. Both ports are gated by a
# reset synchronizer of their own, so the assertion reaches them through
# two cells and never through the reset tree.

# ======================================================================
# Crossings between clk and pclk
# ======================================================================

# Data pins of one clock's registers, by name
proc domain_data_pins {clock patterns} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Registers of one clock, by name
proc domain_registers {clock patterns} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $cell
        break
      }
    }
  }
  return $cells
}

set core_first_stages [domain_data_pins clk  *sync_first*/D]
set apb_first_stages  [domain_data_pins pclk *sync_first*/D]

# The request, acknowledge, interrupt status and reset-state levels enter
# the other domain only through two-flop synchronizers. Their paths are
# bounded to one clk period, the shorter of the two, and have no hold
# check, because the clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_first_stages
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# The request fields are loaded with the request and held while it is
# high, and clk takes them only after the synchronized request. The same
# bound keeps them ahead of that request.
set request_fields [domain_registers pclk *request_*]
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# The read data and error bit are held with the acknowledge and are taken
# into prdata and pslverr only after the synchronized acknowledge.
set response_pins [domain_data_pins pclk {*prdata*/D *pslverr*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $response_pins
set_false_path -hold -from [get_clocks clk] -to $response_pins

# Scan lockup latches join the chains where they change clock. Their
# output reaches only the scan input of the next clock's flip-flop, which
# scan_en, held low here, never selects. Each such path is a crossing and
# keeps the same one-period bound and no hold check as the others.
foreach {launch capture} {pclk clk clk pclk} {
  set lockups [domain_registers $launch scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from $lockups -to [get_clocks $capture]
    set_false_path -hold -from $lockups -to [get_clocks $capture]
  }
}
