# ----------------------------------------------------------------------
# flow.sdc  Layout constraints, functional mode with scan paths timed
# ----------------------------------------------------------------------

# The layout is repaired in one mode. The functional constraints hold
# scan_en and scan_in by case analysis, which would hide every scan path
# from placement, buffering and hold repair, so they are released here.
# Sign-off times both modes with their own files. A grade's flow file
# names its own functional file in func_sdc before it reads this one.
if {![info exists func_sdc]} {
  set func_sdc constraints/func.sdc
}
source $func_sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# Scan paths at the core clock. The shift mode's 10 ns clocks leave far
# more room for setup, and hold does not depend on the period.
set_input_delay {*}$core_arrival -max 0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]

# scan_en switches about 17,500 scan flip-flops and clock gates between
# shift and capture. It is timed here at the core clock, well inside the
# shift mode's 5 ns budget, so that placement and repair build and time
# its buffer tree.
set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
