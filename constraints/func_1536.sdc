# ----------------------------------------------------------------------
# func_1536.sdc  Functional-mode constraints of the 1,536 MHz grade
# ----------------------------------------------------------------------

# clk at 1,536 MHz, 50 times the 30.72 MHz modem rate. Every other
# constraint, port budget and bound is the 1,474.56 MHz grade's, read
# from its file, with the crossing bounds following this period.
set core_period 651.042

source constraints/func.sdc
