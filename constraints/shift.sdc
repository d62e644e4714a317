# ----------------------------------------------------------------------
# shift.sdc  Scan-shift timing constraints of the search engine
# ----------------------------------------------------------------------

# Times in ps, loads in fF, as in the kit's Liberty.

# ======================================================================
# Clocks
# ======================================================================

# Both clocks come from the tester at the same rate and phase, so they
# are timed together and scan chains may cross between them.
set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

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

# scan_en is left free, so that its tree is timed against the shift
# clocks from its port budget below, to every scan flop and clock gate.

# test_mode is high in every test mode, so the reset pins bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released through shift. Through the
# bypass above they would otherwise reach report_tvalid as a
# feedthrough that no pair of 5 ns port budgets can meet.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ======================================================================
# clk ports
# ======================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set core_inputs  [get_ports {tone_tdata* tone_tvalid tone_tlast report_tready scan_in* scan_en test_mode rst_n}]
set core_outputs [get_ports {tone_tready report_tdata* report_tvalid report_tlast scan_out*}]
set_input_delay  {*}$core_arrival -max 5000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ======================================================================
# pclk ports
# ======================================================================

set apb_arrival [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata* presetn}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay  {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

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

# The functional crossings stay asynchronous by design and carry nothing
# while scan_en selects the scan inputs. They keep one shift period as
# bound and no hold check, since the two clock trees are not balanced
# against each other. Scan paths between the clocks go through lockup
# latches and keep both checks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $apb_first_stages
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# request fields, held with the request
set request_fields [domain_registers pclk *request_*]
set_max_delay $shift_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# read data and error bit, held with the acknowledge
set response_pins [domain_data_pins pclk {*prdata*/D *pslverr*/D}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $response_pins
set_false_path -hold -from [get_clocks clk] -to $response_pins
