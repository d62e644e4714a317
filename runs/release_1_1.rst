..
   ----------------------------------------------------------------------
   release_1_1.rst  Release run of Coltsfoot-CLI 1.1, the EVICT ECO
   ----------------------------------------------------------------------

===========================
Release 1.1 run R2 (E1)
===========================

Release 1.1 adds the EVICT interrupt class (interface specification,
sections 2.8, 3.2, 3.6 and 4.2) as a functional ECO on release 1.0's
routed database L13. The patch in ``eco/`` is applied to a copy of the
RTL, model and testbench, the copy is synthesized (S7), and the ECO stage
``flow/eco_evict.tcl`` edits L13 into layout E1 (``runs/runs.rst``,
section 21; specification, section 10). Release 1.1 is commit 488a05f.

The runs that decided the release are listed below. All ran on clean
clones beside the locked limits, which rebuilt release 1.0 and the ECO
from committed files.

===== ========= ================================================================ ====================================
run   commit    command                                                          result
===== ========= ================================================================ ====================================
W7a   3cfcafa   release 1.0: ``signoff run signoff/coltsfoot.toml``, then        SIGNOFF PASS, 30 passed, own checks
                ``make own-checks``                                              all pass
W7    d601e6f   ``signoff run signoff/coltsfoot_eco.toml --record --only`` on    21 figures written to
                the checks that give the main figures, then on placement         ``runs/signoff.csv``
R2    488a05f   ``signoff run signoff/coltsfoot_eco.toml --release``             SIGNOFF PASS, 31 passed, nothing open
===== ========= ================================================================ ====================================

W7a rebuilt release 1.0 with the Makefile that also builds the ECO, and
shows that release 1.0 still rebuilds and passes, ``rebuilt`` comparing
its committed views. W7 and R2 ran in one clone. Between d601e6f and
488a05f only ``runs/signoff.csv`` and the CI target of the ECO changed,
and the clone remade the patched copy and its synthesis (the same
netlist) before R2.

1. Verdicts of R2
=================

R2 ran in 45 minutes and ended SIGNOFF PASS, with 31 checks passed, 3 not
applicable and nothing open. ``frozen``, ``lock`` and ``record`` were
judged, and ``record`` passed all 23 of its items, its figures within 2% of W7. The
verdict lines are given below, shortened.

.. code-block:: text

   PASS  lock        1 of 1     PASS  rebuilt     3 of 3     PASS  placement  4 of 4
   PASS  grid        7 of 7     PASS  size        2 of 2     PASS  structure  7 of 7
   PASS  design     14 of 14    PASS  frozen      7 of 7     PASS  electrical 13 of 13
   PASS  parasitics  3 of 3     PASS  slack      39 of 39    PASS  corners   11 of 11
   PASS  lvs         7 of 7     PASS  crossings   8 of 8     PASS  equiv      6 of 6
   PASS  bench      14 of 14    PASS  constrained 19 of 19   PASS  clocks    16 of 16
   PASS  sdc        21 of 21    PASS  exceptions  3 of 3     PASS  coverage   3 of 3
   PASS  macros     11 of 11    PASS  routing     6 of 6     PASS  power      4 of 4
   PASS  rtl         7 of 7     PASS  ir          2 of 2     PASS  drc        3 of 3
   PASS  gatesim    20 of 20    PASS  mutants     2 of 2     PASS  goals     12 of 12
   PASS  record     23 of 23
   N/A   antenna, levels, faults
   SIGNOFF PASS coltsfoot_eco: 31 passed; not applicable: antenna, levels, faults

Its other figures equal release 1.0's: power 105.6 mW, IR drop 1.59% (11.1 mV),
lines 99.8% and branches 99.6%, mutants 93.3% (control 90%), 0 DRC
violations beyond the stock classes, and 83,522 placed cells (83,492 in
L13), with ``evict_coincidence_hits`` 3 from the bench.

2. Frozen figures
=================

The ``frozen`` figures of R2 are given below against the goals that
``scripts/eco_bounds.py`` derived before the ECO ran, from the patch's 33
gates (S7 72,241 cells against S6 72,208).

=============== ===== =====================
figure          E1    goal
=============== ===== =====================
cells_added     30    at most 66 (2 a gate)
cells_removed   0     at most 0
cells_resized   0     not bounded
cells_moved     0     at most 0
nets_rerouted   78    at most 132 (4 a gate)
=============== ===== =====================

Ports, pins, pin order, outline, placement and clock tree are unchanged.
The clock tree's only changes are the four new flip-flops, which the
``[frozen]`` table names in ``except``. Fill and decap cells that made
room for the new cells are not counted by the check (328 taken out and
271 put back by the ECO stage).

3. Timing against release 1.0
=============================

Sign-off's slacks of both modes at SS and FF are given below in ps, for
release 1.0 (W6) and E1 (sign-off timing on the ECO layout, the same in
W7 and R2).

===================== ============ =========
slack                 release 1.0  E1
===================== ============ =========
func setup, SS        +19.9        +19.9
func setup, FF        +159.2       +158.6
func hold, SS         +34.2        +34.3
func hold, FF         +10.8        +10.8
shift setup, SS       +4,312.6     +4,309.9
shift setup, FF       +4,659.6     +4,658.5
shift hold, SS        +34.2        +34.3
shift hold, FF        +10.8        +10.8
===================== ============ =========

The worst paths are release 1.0's. Each new gate that enters an old path
adds one gate to it (the register file's clock-gate enable, the next
states of ``register_read[3]`` and ``prdata[3]``, and ``irq``), and the new
paths run through at most five gates. The flow's own timing of E1 reads
setup +10.5 ps and hold +13.0 ps against L13's +10.5 and +13.4.

4. Scan chains
==============

The four new flip-flops enter the chains of their neighbours just ahead
of them. The chain lengths before and after are given below, from the
scan shift simulation of each routed netlist. Every chain shifts in both.

======= ================== ============
chain   release 1.0 (L13)  E1
======= ================== ============
0       1,043              1,046
5       1,043              1,044
others  1,043 to 1,044     unchanged
======= ================== ============

The chains stay within 0.3% of each other, against the bound of 5%.

5. Own checks on E1
===================

``make eco-checks`` ran every own check of release 1.0 on E1, the
patched copy and its testbench: floorplan, cells, clock report (clk
registers within 31.7 ps at SS and 21.5 ps at FF, as on L13), scan-enable
tree (setup +4,413 ps, hold +36.7 ps at SS and +20.9 ps at FF), loop
report (accumulators +27.5 ps, window maxima +54.8 ps), scan shift of all
16 chains, four-state reset check, clock-gate activity (44 gates, after
the check's list of register-file activity gained the EVICT event), 40
of 40 random starts, and bump feed points. All passed.

6. What was left out
====================

R2 leaves out what R1 left out (``runs/release_1_0.rst``, section 3): the
DRC deck ran on the windows that sign-off draws, the SRAMs are black boxes
with typical-only views, equivalence holds ``scan_en`` and ``test_mode`` at
0, crossings do not search the scan paths, and mutant survivors 3, 4, 91
and 103 remain (no mutant of the draw fell in the EVICT logic; ten broken
copies of the patched RTL each failed the bench). The own checks are not
part of R2 and ran on the same layout in the main work tree. W7 recorded
only the checks that give the main figures, not a whole run, and a whole
``make signoff`` of both releases in one go was not run: release 1.0's
half ran as W7a on commit 3cfcafa, before the views rules, the gate
activity patch and the CI target of the ECO changed. The router did not
stop on the ECO database, so none of its pin-access fallbacks was needed.

CI on a clean clone of 488a05f with an empty HOME (``bash .ci/run``) ended
"11 passed, 0 failed" in 1,185 s while R2 ran beside it: the ECO stage
gate read setup +10.5 ps, hold +13.0 ps and 0 router violations, the ECO
configuration's function checks passed (bench, coverage, mutants), and
the ECO netlist was proved equal to the patched RTL in 23.7 s.
