..
   ----------------------------------------------------------------------
   release_1_0.rst  Release run of Coltsfoot-CLI 1.0
   ----------------------------------------------------------------------

==========================
Release 1.0 run R1 (L13)
==========================

Release 1.0 is commit 1ed466e. The release run R1,
``signoff run signoff/coltsfoot.toml --release``, ran on a clean clone of
that commit beside the locked limits, with the netlist, layout L13, GDS
and views that the same clone had built for W6 from commit 1a8f2fc. The
commits between the two change documents and ``runs/`` only. R1 ran in 30
minutes and ended SIGNOFF PASS, with 30 checks passed, 4 not applicable
and nothing open. ``record`` compared the run's 20 main figures with
``runs/signoff.csv`` from W6, and all lay within 2%.

1. Verdicts
===========

The verdict lines are given below, shortened.

.. code-block:: text

   PASS  lock        2 of 2     PASS  rebuilt     3 of 3     PASS  placement  4 of 4
   PASS  size        2 of 2     PASS  grid        7 of 7     PASS  structure  7 of 7
   PASS  design     14 of 14    PASS  bench      16 of 16    PASS  macros    11 of 11
   PASS  coverage    3 of 3     PASS  crossings   8 of 8     PASS  equiv      6 of 6
   PASS  parasitics  3 of 3     PASS  electrical 13 of 13    PASS  slack     39 of 39
   PASS  corners    11 of 11    PASS  lvs         7 of 7     PASS  constrained 19 of 19
   PASS  clocks     16 of 16    PASS  exceptions  3 of 3     PASS  sdc       21 of 21
   PASS  routing     6 of 6     PASS  power       4 of 4     PASS  rtl        7 of 7
   PASS  ir          2 of 2     PASS  drc         3 of 3     PASS  gatesim   24 of 24
   PASS  mutants     2 of 2     PASS  goals       8 of 8     PASS  record    22 of 22
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS coltsfoot: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that were not applicable, with sign-off's reasons: nothing is
frozen, the kit has no antenna rules, no macro is a hardened block, and
no project fault is listed.

2. Figures
==========

Every figure equals that of W6 (``runs/signoff_w6.rst``, section 3):
setup +19.9 ps at SS and hold +10.8 ps at FF in func, shift setup
+4.31 ns, IR drop 1.59%, power 105.6 mW, lines 99.8% and branches 99.6%,
mutants 93.3%, 83,492 placed cells and no DRC violation.

3. What the run left out
========================

R1 leaves out what W6 left out (``runs/signoff_w6.rst``, section 2): the
DRC deck ran on 87 of the die's 435 windows, the SRAMs are black boxes
with typical-only views, equivalence holds ``scan_en`` and ``test_mode`` at
0, crossings do not search the scan paths, and mutant survivors 3, 4, 91
and 103 remain. A release run does not count extra benches, and none is
listed. The project's own checks are not part of R1. They passed on the
same layout in W6 (``runs/signoff_w6.rst``, section 4).
