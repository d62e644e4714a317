..
   ----------------------------------------------------------------------
   signoff_w5.rst  Whole sign-off run on layout L12
   ----------------------------------------------------------------------

============================
Whole sign-off run W5 (L12)
============================

The fifth whole ``signoff run signoff/coltsfoot.toml --record`` ran on a
clean clone of commit fa0d371, with the frozen netlist of S6 and the
routed layout of L12 rebuilt in the main build folder. It ran to the end
in 49 minutes and ended SIGNOFF PASS, with 27 checks passed and 7 not
applicable. ``runs/signoff.csv`` holds the figures that it recorded.

1. Verdicts
===========

The verdict lines are given below, shortened.

.. code-block:: text

   PASS  placement  4 of 4     PASS  size        2 of 2     PASS  structure  7 of 7
   PASS  grid       7 of 7     PASS  design     14 of 14    PASS  lvs        7 of 7
   PASS  equiv      6 of 6     PASS  electrical 13 of 13    PASS  parasitics 3 of 3
   PASS  slack     39 of 39    PASS  corners    11 of 11    PASS  crossings  6 of 6
   PASS  coverage   3 of 3     PASS  macros     11 of 11    PASS  clocks    16 of 16
   PASS  constrained 19 of 19  PASS  exceptions  3 of 3     PASS  sdc       21 of 21
   PASS  rtl        7 of 7     PASS  bench      16 of 16    PASS  routing    6 of 6
   PASS  power      4 of 4     PASS  ir          2 of 2     PASS  drc        3 of 3
   PASS  gatesim   24 of 24    PASS  mutants     2 of 2     PASS  goals      8 of 8
   N/A   lock, frozen, antenna, rebuilt, levels, faults, record

The checks that were not applicable, with sign-off's reasons: the clone
holds no lock folder to compare with (``lock``), nothing is frozen, the
kit has no antenna rules, no committed view is listed for rebuilding, no
macro is a hardened block, no project fault is listed, and ``record``
wrote ``runs/signoff.csv`` rather than comparing with it.

2. What the checks left out
===========================

The notes that limit the verdicts are listed below.

- drc ran the deck on 87 of the die's 435 windows, which sign-off draws;
  the other windows were not checked in this run. 84,286 markers lie in
  the 14 rules that stock blocks break too and are not judged.
- lvs traced the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, and the SRAMs are black boxes taken as their LEF pins.
- Paths into and out of the SRAMs, their power and so the IR drop rest on
  typical-only views and are estimates.
- equiv and rtl compare with scan_en and test_mode at 0 and leave out
  scan_out; the scan chains are checked by ``scripts/scan_shift.py``.
- crossings judges structure only, and does not search the shift mode.

3. Figures
==========

The main figures are listed below, with slacks in ns.

.. code-block:: text

   func   SS  setup 0.0171   hold 0.0326
   func   TT  setup 0.1116   hold 0.0207
   func   FF  setup 0.1610   hold 0.0096
   shift  SS  setup 4.3276   hold 0.0326
   shift  FF  setup 4.6685   hold 0.0096
   power_mw 105.57 (macros 78.51, clock 4.82, leakage 2.23)
   ir_drop_pct 1.584 (11.1 mV), VDD 1.55, VSS 1.58
   clock_latency_ns 0.267   clock_skew_ns 0.025   port_skew_ns 0.009
   coverage: lines 99.8 %, branches 99.6 %; mutants 93.3 % (control 90.0 %)
   synth_cells 72192        cell_area_um2 13365   die_area_um2 41887.8
   bench_cycles_per_comb 28862   sweep_cycles_per_comb 62
   drc_violations 0

4. Mutants
==========

Survivor 1 of W3 and W4 is caught by the new case ``filter_rounding``.
Survivors 3, 4, 91 and 103 remain; ``runs/runs.rst``, section 10, gives
why none of them changes the ports.
