# Spare flip-flops of release 1.3.1 and the RTL registers that they hold,
# for the equivalence check (tools/equiv_names.py)
spare_30_dff_0 registers.occasion_evicted
