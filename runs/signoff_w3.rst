..
   ----------------------------------------------------------------------
   signoff_w3.rst  Whole sign-off run on layout L7
   ----------------------------------------------------------------------

===========================
Whole sign-off run W3 (L7)
===========================

The third whole ``signoff run signoff/coltsfoot.toml --record`` ran on a
clean clone of the commit that brought the reset bypass gate, the scan_in
case analysis, the scan_out port buffers and the bump feed points, with
the netlist of S5 and the routed layout of L7. It ran to the end in
50 minutes.

1. Verdicts
===========

Every check that did not pass is listed below, shortened. The other 21
passed, among them timing in func at every corner, bench, coverage,
mutants, equivalence, the RTL check, LVS, power and routing.

.. code-block:: text

   FAIL  crossings    6 of 7   other/rst_n: the shift-mode entry matches no crossing
   FAIL  electrical  12 of 13  port_buffers: 6 scan_in ports meet logic with no buffer
   FAIL  slack       36 of 39  hold/shift/SS -0.059 ns, scan_in[6] to reports.slots[22][29]/SI,
                               5 of 34884 endpoints (TT -0.046, FF -0.038)
   FAIL  ir           0 of 2   drop/VDD 3.694 % at buffer.macro[1].tone_macro.macro
                               drop/VSS 3.456 % at sequences.macro[1].sequence_macro.macro
   OPEN  drc          3 of 4   V0.M1.AUX.3, 1 marker at (36.84, 127.58)
   FAIL  gatesim     24 of 25  only the stale pending row

The reset crossing in func mode, which had failed in W2 with about 3,900
paths from the raw reset pins, passes: the pins now reach only the
synchronizers and the bypass gates.

2. Figures
==========

The main figures are listed below.

.. code-block:: text

   setup_slack_func_SS_ns 0.0205   hold_slack_func_FF_ns 0.0099
   setup_slack_shift_SS_ns 4.2648  hold_slack_shift_SS_ns -0.0593
   power_mw 105.19 (macros 78.5)   ir_drop_pct 3.694
   clock_latency_ns 0.248          clock_skew_ns 0.037   port_skew_ns 0.013
   synth_cells 72075               cell_area_um2 13413   die_area_um2 41888
   bench_cycles_per_comb 28862     sweep_cycles_per_comb 62

3. What followed
================

With scan_in held constant in the functional constraints, which the
layout also read, the flow neither buffered scan_in nor repaired hold on
the scan paths. The layout now reads ``constraints/flow.sdc``, which
releases scan_en and scan_in (run L8). The shift-mode crossing entry was
removed, since sign-off does not search shift mode for crossings.

The IR drop was measured from the chip's bumps for the first time. Its
largest values lay at the tone and sequence macros in the upper right,
which draw 78.5 mW of the 105.2 mW. M8 and M9 straps every 7.2 um in
place of 21.6 um brought it to 1.6% (run L10).

The scan shift simulation of this netlist failed on every chain, because
the 746 clock gates that synthesis inferred had their test enable tied
low. That was fixed in the scan swap (run L8). The mutation check passed
with survivors, which are listed in ``runs/runs.rst``, section 10.
