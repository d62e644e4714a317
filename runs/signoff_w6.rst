..
   ----------------------------------------------------------------------
   signoff_w6.rst  Whole sign-off run on layout L13
   ----------------------------------------------------------------------

============================
Whole sign-off run W6 (L13)
============================

The sixth whole run, ``make signoff SIGNOFF_ARGS=--record``, ran on a
clean clone of commit 1a8f2fc that sits beside the locked limits, so
that ``lock`` was judged. The clone rebuilt everything from its own
files: synthesis (S6's netlist, 72,208 cells), layout L13, the GDS and
the hand-off views. The sign-off command then ran in 32 minutes and
ended SIGNOFF PASS, with 29 checks passed and 5 not applicable, and the
project's own checks followed. ``runs/signoff.csv`` holds the figures
that it recorded.

1. Verdicts
===========

The verdict lines are given below, shortened.

.. code-block:: text

   PASS  lock        2 of 2     PASS  rebuilt     3 of 3     PASS  placement  4 of 4
   PASS  size        2 of 2     PASS  grid        7 of 7     PASS  structure  7 of 7
   PASS  design     14 of 14    PASS  bench      16 of 16    PASS  macros    11 of 11
   PASS  coverage    3 of 3     PASS  crossings   8 of 8     PASS  equiv      6 of 6
   PASS  parasitics  3 of 3     PASS  electrical 13 of 13    PASS  slack     39 of 39
   PASS  corners    11 of 11    PASS  lvs         7 of 7     PASS  clocks    16 of 16
   PASS  constrained 19 of 19   PASS  sdc        21 of 21    PASS  exceptions 3 of 3
   PASS  power       4 of 4     PASS  routing     6 of 6     PASS  ir         2 of 2
   PASS  drc         3 of 3     PASS  rtl         7 of 7     PASS  gatesim   24 of 24
   PASS  mutants     2 of 2     PASS  goals       8 of 8
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF PASS coltsfoot: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` found the project's copy of the locked limits equal to the
lock, and ``rebuilt`` found the committed LEF and Liberty views equal to
the ones that the clone built. ``goals`` judged the outline goals of the
locked limits (289.44 x 144.72 um, 41,887.76 um2). The checks that were
not applicable, with sign-off's reasons: nothing is frozen, the kit has
no antenna rules, no macro is a hardened block, no project fault is
listed, and ``record`` wrote ``runs/signoff.csv`` rather than comparing
with it. The release run compares with that file.

2. What the checks left out
===========================

The notes that limit the verdicts are listed below.

- drc ran the deck on 87 of the die's 435 windows, which sign-off draws.
  The other windows were not checked in this run. 85,732 markers lie in
  16 rules that stock blocks break too and are not judged.
- lvs traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, and the SRAMs are black boxes taken as their LEF pins.
- Paths into and out of the SRAMs, their power and so the IR drop rest on
  typical-only views and are estimates. Power leaves out glitches.
- equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0 and leave
  out ``scan_out``. rtl rests 2,401 of 51,029 compare points on 20,000
  random cycles. The scan chains are checked by ``scripts/scan_shift.py``.
- crossings takes ``scan_en`` and ``scan_in`` as 0 and does not search the
  scan paths.
- mutants set aside 13, 14 and 22 by rule without proof. Survivors 3, 4,
  91 and 103 remain (``runs/runs.rst``, sections 10, 16 and 17). Sign-off
  does not run the clock-gate activity check, which catches 4 and 91.

3. Figures
==========

The main figures are listed below, with slacks in ns.

.. code-block:: text

   func   SS  setup 0.0199   hold 0.0342
   func   TT  setup 0.1097   hold 0.0204
   func   FF  setup 0.1592   hold 0.0108
   shift  SS  setup 4.3126   hold 0.0342
   shift  FF  setup 4.6596   hold 0.0108
   power_mw 105.61 (macros 78.50, clock 4.76, leakage 2.25)
   ir_drop_pct 1.592 (11.1 mV), VDD 1.56, VSS 1.59
   clock_latency_ns 0.273   clock_skew_ns 0.026   port_skew_ns 0.013
   coverage: lines 99.8 %, branches 99.6 %; mutants 93.3 % (control 90.0 %)
   synth_cells 72192   placed_cells 83492   cell_area_um2 13409   die_area_um2 41887.8
   bench_cycles_per_comb 28862   sweep_cycles_per_comb 62   w1c_coincidence_hits 3
   timed_endpoints 87541 (70,059 in W5: scan_en now timed in shift)   exceptions 28
   drc_violations 0   router_violations 0

Against W5 (L12), setup at SS rose from +17.1 to +19.9 ps and hold at FF
from +9.6 to +10.8 ps. The shift mode now times the scan-enable tree,
which added 17,482 endpoints, and sign-off counts 28 exceptions where it
counted 29.

4. Own checks
=============

``make signoff`` ran the project's own checks after the sign-off command,
on the same clone and layout, and every one passed. Their main lines are
listed below.

.. code-block:: text

   floorplan      63.3 % at the start, 0 misses, 790 of 790 gates on scan_en
   cells          83,492 standard cells, SLVT 11.3 %, 99.9 % of flip-flops gated
   clocks         clk SS: registers 280.8 to 312.6 ps (31.7), SRAMs +16.4 to +76.6 ps
                  clk FF: registers 158.6 to 180.1 ps (21.5)
   scan_enable    SS: 124.4 to 399.1 ps, setup +4,413.3 ps, hold +36.6 ps
                  FF: 65.9 to 229.0 ps, setup +4,662.3 ps, hold +20.9 ps
   loops          accumulator +27.5 ps (lane 14), window maximum +54.8 ps (lane 0)
   scan           16 chains pass
   xcheck         885 clk and 74 pclk edges checked
   gates          44 gates, no edge while idle in workload, framing and resets
   random_starts  40 of 40 runs pass, seeds 1 to 8
   bumps          VDD 10 bumps, 90 feed points; VSS 10 bumps, 86 feed points

The whole ``make signoff`` took 49 minutes, of which the sign-off command
took 32 and the random starts 11.
