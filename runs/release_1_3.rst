..
   ----------------------------------------------------------------------
   release_1_3.rst  Release run of Coltsfoot-CLI 1.3, spares and REVISION
   ----------------------------------------------------------------------

==================================
Release 1.3 run R4 (P9)
==================================

Release 1.3 is release 1.2 with a pool of 2,020 spare cells and the
REVISION register, made as an ECO on release 1.2's routed layout G3
(layout P9, ``runs/runs.rst``, section 26; specification, section 12).
Release 1.3 is commit 95ca052.

The runs that decided the release are listed below.

===== ========= ================================================================ ====================================
run   commit    command                                                          result
===== ========= ================================================================ ====================================
W10   d9c411a   ``make spares-signoff SIGNOFF_ARGS="--record -j 6"`` on a clean  SIGNOFF FAIL, 29 passed, ``frozen``
                clone beside the lock (4,705 s)                                  failed on two ``except`` names that
                                                                                 matched no change; 21 figures written
                                                                                 to ``runs/signoff.csv``
T1    228f2ce   ``make spares-trial`` in the work tree                           ``frozen`` (``base_layers`` kept),
                                                                                 ``routing``, ``drc``, ``lvs`` passed
CI    dc2dbff   ``bash .ci/run`` on a clean clone, empty HOME, W10 beside it     exit 0, 12 steps passed, 1,507 s
V13   95ca052   ``make gds views eco-views`` and ``make g1536-views`` in the     releases 1.0, 1.1 and 1.2: LEF and
                work tree                                                        Liberty equal to the committed views
R4    95ca052   ``make spares-signoff SIGNOFF_ARGS="--release -j 6"`` on a       SIGNOFF PASS, 31 passed, nothing
                clean clone beside the lock                                      open; own checks all pass (5,217 s)
S1    95ca052   ``make signoff SIGNOFF_ARGS="-j 8"`` on a clean clone beside the SIGNOFF PASS for releases 1.0, 1.1,
                lock: all four releases and their own checks (17,070 s)          1.2 and 1.3 (30, 31, 30, 31
                                                                                 passed); own checks pass
===== ========= ================================================================ ====================================

Between d9c411a and 95ca052 the layout's scripts did not change: the
``[frozen]`` table lost the two ``except`` names, the CI target and the
flow gate gained release 1.3's steps, and records and documents were
added. R4 rebuilt P9 byte for byte.

1. Verdicts of R4
=================

R4 built G3 and P9 from committed files (its routed DEF equals the work
tree's P9 byte for byte), ran ``signoff run signoff/coltsfoot_spares.toml
--release`` in 65 minutes beside nothing else, and then the project's
own checks on P9. It ended SIGNOFF PASS, with 31 checks passed, 3 not
applicable and nothing open. ``frozen``, ``lock``, ``rebuilt`` and
``record`` were judged: ``frozen`` found ports, pins, pin order,
outline, placement and clock tree unchanged from G3 (cells added 2,039,
removed 0, moved 0, nets rerouted 148, within the goals of 2,080, 0, 0
and 221), ``rebuilt`` found the abstract equal to release 1.0's committed
file and 0 entries of either Liberty file different from
``views/release_1_3/``, and ``record`` passed all 23 of its items, its
figures within 2% of W10. The verdict lines are given below, shortened.

.. code-block:: text

   PASS  lock        1 of 1     PASS  rebuilt     3 of 3     PASS  placement  4 of 4
   PASS  size        2 of 2     PASS  structure   7 of 7     PASS  grid       7 of 7
   PASS  design     14 of 14    PASS  frozen      7 of 7     PASS  crossings  8 of 8
   PASS  lvs         7 of 7     PASS  parasitics  3 of 3     PASS  electrical 13 of 13
   PASS  macros     11 of 11    PASS  slack      39 of 39    PASS  corners   11 of 11
   PASS  equiv       6 of 6     PASS  constrained 19 of 19   PASS  clocks    16 of 16
   PASS  exceptions  3 of 3     PASS  sdc        21 of 21    PASS  routing    6 of 6
   PASS  bench      15 of 15    PASS  power       4 of 4     PASS  rtl        7 of 7
   PASS  coverage    3 of 3     PASS  ir          2 of 2     PASS  drc        3 of 3
   PASS  gatesim    22 of 22    PASS  mutants     2 of 2     PASS  goals     12 of 12
   PASS  record     23 of 23
   N/A   antenna, levels, faults
   SIGNOFF PASS coltsfoot_spares: 31 passed; not applicable: antenna, levels, faults

R4's figures equal W10's: setup +1.537 ps and hold +10.628 ps at the
worst corners, shift setup +4.269 ns, power 109.64 mW, leakage 2.268 mW,
IR drop 1.636%, 70,286 synthesized and 85,403 placed cells, lines 99.8%
and branches 99.6% covered, mutants 93.3%.

2. Figures against release 1.2
==============================

The figures below are W10's (P9) against release 1.2's G3 (W9 and R3).

=================================== ================ ================
figure                              release 1.2, G3  release 1.3, P9
=================================== ================ ================
setup, ``func``, SS                 +13.3 ps         +1.5 ps
setup, ``func``, TT and FF          +119.7, +162.9   +120.3, +162.8
hold, ``func``, SS and FF           +28.6, +10.6 ps  +28.6, +10.6 ps
setup, ``shift``, SS                +4.27 ns         +4.27 ns
accumulator loops, worst            +33.0 ps         +33.0 ps
window-maximum loops, worst         +46.1 ps         +46.5 ps
power at TT, workload               109.63 mW        109.64 mW
leakage at TT                       2.27 mW          2.27 mW
IR drop, VDD and VSS                1.61%, 1.64%     1.61%, 1.64%
placed cells                        83,360           85,403
cell area                           13,489 um2       13,717 um2
utilization after routing           67.3%            68.0%
SLVT share, routed                  13.3%            12.9%
cells added, removed, moved         --               2,039, 0, 0
nets rerouted                       --               148
=================================== ================ ================

The worst setup paths of P9 at SS are the REVISION field gates on
response bits 0 and 2 (+1.5 and +4.7 ps) and the address of
``profile_store.macro[3]`` (+5.7 ps). The layout holds 2,043 new cells:
2,020 spares, 15 REVISION gates and 8 tie cells. Sign-off counts 2,039,
four fewer, as many as the tie-high cells, which connect to nothing;
that was not confirmed. A comparison of the DEFs gives the 148 rerouted
nets: 120 new nets (the REVISION logic's and the 101 tie nets), 25 start
nets whose pins changed, and 3 start nets that the repair pass after the
splice moved (``clknet_4_0__f_clk``, ``net1589``, ``net4408``). One of
those is a clock net, so the held routing kept every clock trunk but
that one; ``frozen`` ``clock_tree`` compares cells, places and sinks and
passes.
