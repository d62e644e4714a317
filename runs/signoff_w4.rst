..
   ----------------------------------------------------------------------
   signoff_w4.rst  Whole sign-off run on layout L10
   ----------------------------------------------------------------------

============================
Whole sign-off run W4 (L10)
============================

The fourth whole ``signoff run signoff/coltsfoot.toml --record`` ran on a
clean clone of commit c1dfcc7, with the frozen netlist of S6 and the
routed layout of L10 rebuilt in the main build folder. It ran to the end
in 51 minutes and ended SIGNOFF FAIL, with 25 checks passed, drc open and
goals in error.

1. Verdicts
===========

Every check that did not pass is listed below, shortened. The 25 that
passed include timing in both modes at every corner, electrical,
crossings, bench, coverage, mutants, gate simulation, equivalence, the RTL
check, LVS, routing, power and IR.

.. code-block:: text

   OPEN  drc      3 of 4  V0.M1.AUX.3, 1 marker at (75.39, 50.90)
   ERROR goals    6 of 8  width_um, height_um: no such figure

The goals named figures that sign-off does not measure. The outline's
goals now name ``die_width_um`` and ``die_height_um``, which this run
measured as 289.44 and 144.72 um.

The DRC marker lies on pin B of an OR2x2 at (75.33, 50.76). The router
had drawn a 36 nm M1 wire across the pin's horizontal arm between two
vias, so that the metal over the cell's V0 cut is wider than the cut in
both directions. W3 had the same marker on the same pin of another
OR2x2. Stock blocks route from M2 upward, and detailed routing now takes
its bottom layer from the global route's (M2), so that M1 carries only
the cells' pins (run L12).

2. Figures
==========

The main figures are listed below, with slacks in ns.

.. code-block:: text

   func   SS  setup 0.0175   hold 0.0334
   func   TT  setup 0.1148   hold 0.0205
   func   FF  setup 0.1643   hold 0.0093
   shift  SS  setup 4.3235   hold 0.0334
   shift  FF  setup 4.6672   hold 0.0093
   power_mw 105.54 (macros 78.51, clock 4.81, leakage 2.23)
   ir_drop_pct 1.583 (11.1 mV), VDD 1.55, VSS 1.58
   clock_latency_ns 0.267   clock_skew_ns 0.026   port_skew_ns 0.010
   synth_cells 72192        cell_area_um2 13366   die_area_um2 41887.8
   bench_cycles_per_comb 28862   sweep_cycles_per_comb 62

3. Mutants
==========

The mutation check passed. The survivors are those of W3, listed in
``runs/runs.rst``, section 10.
