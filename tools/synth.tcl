# ----------------------------------------------------------------------
# synth.tcl  gatesyn script for the search engine at SS
# ----------------------------------------------------------------------

# Words: output folder, thread count, folder of the sign-off SDC helper,
# then the RTL files in the order of design.json
lassign $argv out_dir threads helper_dir
set sources [lrange $argv 3 end]

set_thread_count $threads
file mkdir $out_dir

# ======================================================================
# Libraries
# ======================================================================

set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# LVT first, since the first library sets the units. SLVT adds
# combinational cells only, so every flop stays LVT. The RVT libraries
# serve the clock gate and the reset bypass gate that the RTL instantiates.
foreach group {SIMPLE_LVT INVBUF_LVT AO_LVT OA_LVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {SIMPLE_SLVT INVBUF_SLVT AO_SLVT OA_SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib.gz]

# macros last, in their own units
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# ======================================================================
# Cells
# ======================================================================

# The platform's bars: sub-unit drive strengths and scan flops, which the
# layout swaps in later. Flops with a Q output have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Inferred clock gates use the LVT ICG, every other gate stays barred.
# The RVT gates in the RTL are kept as instantiated.
set gate_cell ICGx1_ASAP7_75t_L
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use [get_lib_cells {*_ASAP7_75t_R}]

# ======================================================================
# Design
# ======================================================================

read_rtl -top coltsfoot -parameter LANES=15 {*}$sources

set_reset_inputs {rst_n presetn}

# Registers keep their names, polarity and copies, so that the RTL check
# can pair them and the broadcast's per-region stages stay apart.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $gate_cell -min_bits 8

# ======================================================================
# Constraints
# ======================================================================

# A speed grade names its own functional file in FUNC_SDC.
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc $::env(FUNC_SDC)
}
read_sdc -read_dir $helper_dir $func_sdc

# Sign-off counts port delays from the registers' mean clock arrival, so
# the tree depth must not be charged to the ports here.
set_clock_latency 0 [get_clocks {clk pclk}]

# A further 5% late derate leaves room for what placement and wires take.
set_layout_estimate -figures {derate 0.05}

# ======================================================================
# Synthesis
# ======================================================================

synthesize -effort high -stages $out_dir/stages

report_results                     > $out_dir/results.txt
report_cell_usage -flat            > $out_dir/cells.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -group_path_count 40 > $out_dir/paths.txt
report_check_types                 > $out_dir/electrical.txt
report_self_check                  > $out_dir/self_check.txt

write_netlist -flat $out_dir/coltsfoot.v
write_hints $out_dir/stages
write_register_record -flat $out_dir/registers.tsv
