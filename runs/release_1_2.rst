..
   ----------------------------------------------------------------------
   release_1_2.rst  Release run of Coltsfoot-CLI 1.2, the 1,536 MHz grade
   ----------------------------------------------------------------------

================================
Release 1.2 run R3 (G3)
================================

Release 1.2 is the 1,536 MHz grade of release 1.1: the same function,
ports and abstract, with ``clk`` at 651.042 ps, implemented from its own
synthesis S8 as layout G3 (``runs/runs.rst``, sections 23 and 24;
specification, section 11). Release 1.2 is commit 100a274.

The runs that decided the release are listed below.

===== ========= ================================================================ ====================================
run   commit    command                                                          result
===== ========= ================================================================ ====================================
W8    59276bd   ``make signoff`` on a clean clone, before the grade: releases    SIGNOFF PASS (30 passed), SIGNOFF
                1.0 and 1.1 rebuilt and signed off, own checks of both           PASS (31 passed), own checks all pass
W9    9825748   ``signoff run signoff/coltsfoot_1536.toml --record --only`` on   21 figures written to
                G3 in the work tree, twice                                       ``runs/signoff.csv``, every check run
                                                                                 passed
CI    9825748   ``bash .ci/run`` on a clean clone, empty HOME                    exit 0, 12 passed, 1,564 s
R3    100a274   ``make g1536-signoff SIGNOFF_ARGS="--release -j 6"`` on a        SIGNOFF PASS, 30 passed, nothing
                clean clone beside the lock                                      open; own checks all pass
===== ========= ================================================================ ====================================

W9 ran on the work tree's G3 at commit 9825748, which the CI clone
rebuilt byte for byte. Between 9825748 and 100a274 only records,
``runs/signoff.csv`` and the integration notes changed.

1. Verdicts of R3
=================

R3 built G3 from committed files (its routed DEF equals the work tree's
byte for byte), ran ``signoff run signoff/coltsfoot_1536.toml --release``
in 74 minutes beside nothing else, and then the project's own checks on
G3. It ended SIGNOFF PASS, with 30 checks passed, 4 not applicable and
nothing open. ``lock``, ``rebuilt`` and ``record`` were judged:
``rebuilt`` found the abstract equal to release 1.0's committed file and
0 entries of either Liberty file different from ``views/release_1_2/``,
and ``record`` passed all 23 of its items, its figures within 2% of W9.
The verdict lines are given below, shortened.

.. code-block:: text

   PASS  lock        3 of 3     PASS  rebuilt     3 of 3     PASS  placement  4 of 4
   PASS  grid        7 of 7     PASS  size        2 of 2     PASS  structure  7 of 7
   PASS  design     14 of 14    PASS  electrical 13 of 13    PASS  parasitics 3 of 3
   PASS  slack      39 of 39    PASS  corners    11 of 11    PASS  lvs        7 of 7
   PASS  crossings   8 of 8     PASS  equiv       6 of 6     PASS  bench     14 of 14
   PASS  constrained 19 of 19   PASS  clocks     16 of 16    PASS  sdc       21 of 21
   PASS  exceptions  3 of 3     PASS  coverage    3 of 3     PASS  macros    11 of 11
   PASS  routing     6 of 6     PASS  power       4 of 4     PASS  rtl        7 of 7
   PASS  ir          2 of 2     PASS  drc         3 of 3     PASS  gatesim   20 of 20
   PASS  mutants     2 of 2     PASS  goals       8 of 8     PASS  record    23 of 23
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS coltsfoot_1536: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures against release 1.1's run R2 are listed below.

=================================== ================ ================
figure                              R2 (1.1, E1)     R3 (1.2, G3)
=================================== ================ ================
``clk`` period                      678.168 ps       651.042 ps
setup, ``func``, SS                 +19.9 ps         +13.3 ps
hold, ``func``, FF                  +10.8 ps         +10.6 ps
setup, ``shift``, SS                +4.31 ns         +4.27 ns
power at TT, workload               105.6 mW         109.6 mW
SRAM macros                         78.5 mW          81.3 mW
IR drop, worst rail                 1.59% (11.1 mV)  1.64% (11.5 mV)
synthesized cells (sign-off count)  72,225           71,787
placed cells                        83,522           83,360
coverage, lines and branches        99.8%, 99.6%     99.8%, 99.6%
mutants, all and control            93.3%, 90%       93.3%, 90%
gate-level runs                     20 of 20         20 of 20
DRC beyond the stock classes        0                0
=================================== ================ ================

The mutant survivors are 3, 4, 91 and 103, as in releases 1.0 and 1.1.
The DRC deck reported 82,815 markers, all of the stock classes that the
kit's own cells carry, and 0 violations.

2. Loop report of G3
====================

``make g1536-loop-report`` on G3, at SS with the grade's functional
constraints, 651.042 ps, setup uncertainty 20 ps and 5% OCV. Every pair
of a loop register and a reload point is timed, with no exception. The
worst lane of each family is shown below (the whole report lies in
``build/g1536/pnr/loop_report.txt``).

.. code-block:: text

   Accumulator loops (lanes[L].correlator.accumulator_i and accumulator_q)
   lane  registers  pairs   pins     slack  worst path
   10           56    812    734      33.0  accumulator_q[1] -> accumulator_q[27]
   4            56    812    715      37.7  accumulator_q[0] -> accumulator_q[27]
   14           56    812    742      76.1  accumulator_i[9] -> accumulator_i[27]

   Window-maximum loops (detection.max_code[L] reloading max_code and max_offset)
   lane  registers  pairs   pins     slack  worst path
   5            20     48     84      46.1  max_code[5][2] -> clockgate$_520/ENA
   13           20     48     82     142.4  max_code[13][3] -> clockgate$_544/ENA

   Findings: none
   loop report: accumulator  15 loops  worst setup slack   33.0 ps (lane 10)
   loop report: window       15 loops  worst setup slack   46.1 ps (lane 5)
