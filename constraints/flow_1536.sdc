# ----------------------------------------------------------------------
# flow_1536.sdc  Layout constraints of the 1,536 MHz grade
# ----------------------------------------------------------------------

# The layout file of the 1,474.56 MHz grade, on this grade's functional
# constraints
set func_sdc constraints/func_1536.sdc

source constraints/flow.sdc

# pclk's period is 12.5 of this grade's clk periods, so the timer pairs
# a clk launch with the pclk edge half a clk period after it. scan_en is
# timed on clk here only so that its buffer tree is built and timed;
# sign-off holds it low in the functional mode and times it at the shift
# clocks. Its paths into pclk's flip-flops and clock gates keep the one
# clk period that they have in the 1,474.56 MHz grade, where pclk's
# period is 12 clk periods exactly.
set_max_delay $core_period -from [get_ports scan_en] -to [get_clocks pclk]
