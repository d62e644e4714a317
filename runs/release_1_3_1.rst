..
   ----------------------------------------------------------------------
   release_1_3_1.rst  Release runs of Coltsfoot-CLI 1.3.1, metal revision 1
   ----------------------------------------------------------------------

====================================
Release 1.3.1 runs R5, W11 and R6 (M2)
====================================

Release 1.3.1 is metal revision 1 of release 1.3: EVICTED in summary bit
60 and REVISION 0x0000_1301, made from six spare cells and METAL bit 0's
tie-high cell on a copy of release 1.3's layout P9 (layout M2,
``runs/runs.rst``, sections 30 and 31). It is not signed off.

The runs that judged it are listed below.

===== ========= ================================================================ ====================================
run   commit    command                                                          result
===== ========= ================================================================ ====================================
R5    454bfb8   ``make metal1-signoff SIGNOFF_ARGS="--release -j 6"`` on a       SIGNOFF FAIL, 29 passed; ``goals``
                clean clone beside the lock (6,093 s with the builds)            failed on the two open 'tool:'
                                                                                 items, ``record`` had no row
W11   454bfb8   ``signoff run signoff/coltsfoot_metal1.toml --record -j 6`` in   SIGNOFF OPEN, 29 passed, ``goals``
                                                                                 open on the two 'tool:' items,
                                                                                 ``record`` wrote 21 figures
                                                                                 (4,828 s)
                R5's clone, on R5's builds
CI    2b2e5fe   ``bash .ci/run`` on a clean clone, empty HOME                    exit 0, 13 steps passed, 2,956 s
CI    c76a1f9   the same                                                         exit 0, 13 steps passed, 2,776 s
R6    d5fcdb0   ``make metal1-signoff SIGNOFF_ARGS="--release -j 6"`` on a       SIGNOFF FAIL, 30 passed; ``goals``
                clone beside the lock, made at 5f6f559 for its builds and        failed on the two open 'tool:'
                fast-forwarded to d5fcdb0 (the recorded row) before the run      items; ``record`` 23 of 23
                (4,906 s)
===== ========= ================================================================ ====================================

1. Verdicts of R5
=================

R5 built G3, P9 and M2 from committed files (M2's routed DEF equals the
work tree's byte for byte, MD5 c5c14954135b) and ran ``signoff run
signoff/coltsfoot_metal1.toml --release``. ``frozen``, ``lock`` and
``rebuilt`` passed: ``frozen`` found base layers, ports, pins, pin order,
outline, placement and clock tree unchanged from P9, with the flag
flip-flop under ``except``; ``rebuilt`` found the abstract equal to
release 1.0's file and both Liberty files equal to
``views/release_1_3_1/``. ``goals`` failed on cells added 1 and cells
removed 1, open in ``signoff/pending`` with a 'tool:' reason (the METAL
bit 0 tie swap; ``runs/runs.rst``, section 30), and ``record`` stopped
because ``runs/signoff.csv`` had no row for ``coltsfoot_metal1``. With
``--release`` an open item fails, so release 1.3.1 cannot end SIGNOFF
PASS while the tie swap is counted so. The verdict lines are in
``runs/runs.rst``, section 31.

The own checks that ``make metal1-signoff`` runs after sign-off stopped
in R5's clone at the floorplan check, whose chain tracer could not yet
pass the gate-built scan multiplexer; with the tracer of 54218f2 they all
passed in the work tree (``runs/runs.rst``, section 31).

R6 ran on a clone made at 5f6f559 (M2, its synthesis and views built
there, M2's routed DEF MD5 c5c14954135b and the views equal to the
committed ones) and fast-forwarded to d5fcdb0, which adds only records,
documents and W11's row in ``runs/signoff.csv``, before the sign-off
run. It passed 30 checks, ``record`` among them (23 of 23, W11's figures
met again), and failed only ``goals`` on the two open items, so release
1.3.1 is still not signed off. The verdict lines, shortened:

.. code-block:: text

   PASS  lock, rebuilt, placement, size, grid, structure, design, frozen,
         lvs, parasitics, electrical, slack, corners, equiv, crossings,
         macros, constrained, exceptions, clocks, sdc, rtl, coverage,
         power, ir, routing, bench, drc, gatesim, mutants, record
   N/A   antenna, levels, faults
   FAIL  goals        11 of 13 items passed
           fail cells_added: 1 (at most 0) [open: tool: ...]
           fail cells_removed: 1 (at most 0) [open: tool: ...]
   SIGNOFF FAIL coltsfoot_metal1 (not signed off): 30 passed; failed: goals

``make metal1-signoff`` stops when sign-off fails, so its own checks ran
after it in the same clone (``make metal1-checks``): floorplan and scan
check (16 chains of 1,043 to 1,045), cells, clocks, scan enable, loops,
ports, scan shift, four-state reset, clock-gate activity, random starts,
bump points, wires, the pool check with the used list and its nine fault
copies, the bench's twelve runs on the metal netlist and its fault copy
all passed. Its last step, the equivalence fault copy (about 15 minutes),
was still running when the work stopped and was cut off, so it has no
result in R6; it ran in the work tree at 2b2e5fe (INCONCLUSIVE, exit 2,
861 s: not a pass).

2. Spares used and masks
========================

============ ===== ====================== =================================================
cell         group master                 role
============ ===== ====================== =================================================
dff_0        30    DFFHQNx1_ASAP7_75t_L   the flag, on a leaf of the register file's gate
oai21_0      30    OAI21x1_ASAP7_75t_L    next state: set by a replacement, held until
                                          ``occasion_done``
nor2_0       30    NOR2x1_ASAP7_75t_L     hold term: 0 in reset and in shift
ao22_0       30    AO22x1_ASAP7_75t_L     D: next state and hold, or the scan input
inv_0        30    INVx1_ASAP7_75t_L      the flag's true value, to bit 60 and ``scan_out[1]``
ao22_0       05    AO22x1_ASAP7_75t_L     bit 60's write data: old data, or the flag in
                                          summary beats
============ ===== ====================== =================================================

Left in the pool: 1,913 of 1,919 logic spares (201 of 202 flip-flops,
302 NOR2, 201 OAI21, 200 AO22, 201 INV, and every NAND2, AOI21, XOR2 and
BUF) and all 101 tie cells (``make metal1-pool-check``).

Masks that the revision costs (``make metal1-masks``): M1, V1, M2, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7 (13 of the 43 GDS layers). Every
layer below M1 (active, gate, local interconnect, V0, the threshold
layers and the rest), V7, M8 and M9 equal release 1.3's.

3. Figures against release 1.3
==============================

The figures below are W11's (M2) against release 1.3's (W10 and R4, P9).
R5's equal W11's where both measured them.

=================================== ================ ================
figure                              release 1.3, P9  release 1.3.1, M2
=================================== ================ ================
setup, ``func``, SS                 +1.537 ps        +1.557 ps
setup, ``func``, TT and FF          +120.3, +162.8   +120.3, +163.1
hold, ``func``, SS and FF           +28.6, +10.6 ps  +28.6, +10.6 ps
setup, ``shift``, SS                +4.27 ns         +4.27 ns
power at TT, workload               109.64 mW        109.64 mW
leakage at TT                       2.268 mW         2.268 mW
IR drop, worst rail                 1.636%           1.636% (11.5 mV)
placed cells                        85,403           85,403
cells added, removed, moved         2,039, 0, 0      1, 1, 0 (the tie
                                                     swap, open)
nets rerouted                       148              17 (bound 17)
wire length                         --               482,045 um
synthesized cells                   70,286           73,018
coverage, lines and branches        99.8%, 99.6%     99.8%, 99.6%
mutants (control)                   93.3% (90%)      93.3% (90%)
router and DRC violations           0, 0             0, 0
scan chains                         1,043 to 1,044   1,043 to 1,045
=================================== ================ ================

The synthesized count is release 1.3.1's own synthesis of its patched
RTL, the equivalence reference; the layout keeps P9's cells. Mutant
survivors are 3, 4, 91 and 102, as in release 1.3.

4. What is open
===============

- ``goals``: cells added 1 and cells removed 1 for the METAL bit 0 tie
  swap, open with a 'tool:' reason; with ``--release`` an open item
  fails, so release 1.3.1 is not signed off.
- ``make signoff`` with all five configurations has not run at one
  commit; S1 (95ca052) signed off releases 1.0 to 1.3, and R5, W11 and
  R6 judge release 1.3.1.
