..
   ----------------------------------------------------------------------
   loop_report.rst  One-cycle loop timing on the release layout
   ----------------------------------------------------------------------

==============================
One-cycle loop report
==============================

Two kinds of register loop in the search engine must close in one clk
cycle. Each of the 15 lanes loads or adds its conjugate product into
``accumulator_i`` and ``accumulator_q`` on every tone. The sweep compares
each row's code with the running ``max_code`` of every lane and reloads
``max_code`` and ``max_offset`` when the code is greater. Synthesis put that
reload into the enables of three clock gates a lane, so the window-maximum
loops end on the gates' ``ENA`` pins and not on data pins.

``scripts/loop_report.tcl`` times these loops on the routed database and its
extracted parasitics at SS, with the 5% derates and the clock uncertainty of
the func constraints. It writes ``loop_report.txt`` beside the database and
exits with 1 when a loop register is missing, when a loop path is not a
plain one-cycle check of its clock, or when a loop misses setup.

1. Checks
=========

The checks made on every loop are listed in the following table.

============== ================================================ =========================================
check          required of every loop                           what it catches
============== ================================================ =========================================
registers      28 + 28 accumulator bits, or 16 ``max_code``     a renamed or removed register
               and 4 ``max_offset`` bits, in each of 15 lanes
pairs          one setup and one hold path for every register   false paths, disabled arcs and case
               and reload point that the netlist joins          analysis that remove a pair
plain check    each path is a register check on one clock,      multicycle paths, max and min delays
               captured one period after launch for setup
               and on the launch edge for hold
pins           a plain setup and hold path from the loop        exceptions through one inner pin
               through every pin between its registers
arcs           no disabled cell arc between those pins          disabled arcs and constants that leave
                                                                another path
uncertainty    the same clock uncertainty on every loop path    an added margin or a pin's own
                                                                uncertainty
slack          worst setup slack of 0 ps or more                a loop that misses timing
============== ================================================ =========================================

2. Result on L13
================

The report was run by ``make loop-report`` on the routed database of layout
L13, the layout of release 1.0, with its extracted parasitics at SS. It
passed with no finding, so no timing exception, disabled arc, case analysis
or added margin covers any loop path. The results are listed in the
following table.

=============== ======= =========== ====== ========== ============ ==== =========================================
loops           count   registers   pairs  pins       worst setup  lane worst path
=============== ======= =========== ====== ========== ============ ==== =========================================
accumulator     15      56          812    693 to 734 +27.5 ps     14   ``accumulator_q[0]`` to ``accumulator_q[27]``
window maximum  15      20          48     81 to 84   +54.8 ps     0    ``max_code[0][1]`` to ``clockgate$_505/ENA``
=============== ======= =========== ====== ========== ============ ==== =========================================

The registers, pairs and pins are counted for one loop. Every loop path
had a setup uncertainty of 20.0 ps and a hold uncertainty of 8.0 ps, as
the func constraints set. The summary lines are shown below.

.. code-block:: text

   loop report: accumulator  15 loops  worst setup slack   27.5 ps (lane 14)
   loop report: window       15 loops  worst setup slack   54.8 ps (lane 0)
   loop report: 0 findings, 9 s of checks, report in build/pnr/loop_report.txt
   loop report: PASS

The same report gave +23.3 ps and +61.0 ps on layout L6e, on which the
failing trials below were made.

3. Failing trial
================

A copy of the func constraints was given two cycles on the accumulators of
lane 3 by the lines below, and named to the script by ``LOOP_SDC``.

.. code-block:: tcl

   set trial_registers [get_cells {lanes[3].correlator.accumulator_*}]
   set_multicycle_path 2 -setup -from $trial_registers -to $trial_registers
   set_multicycle_path 1 -hold  -from $trial_registers -to $trial_registers

The script exited with 1 and named every pair and pin of that loop. The
first and last lines of its summary are shown below.

.. code-block:: text

   loop report: accumulator  14 loops  worst setup slack   29.2 ps (lane 4)
   loop report: window       15 loops  worst setup slack   61.0 ps (lane 10)
   loop report: 1504 findings, 11 s of checks, report in build/loop_report/l6e_lane3_mcp.txt
   loop report: lane 3 accumulator: lanes[3].correlator.accumulator_i[0]$_DFF_P_ -> lanes[3].correlator.accumulator_i[27]$_DFF_P_/D setup captured at 1356.3 ps, not at 678.2 ps
   loop report: lane 3 accumulator: lanes[3].correlator.accumulator_i[0]$_DFF_P_ -> lanes[3].correlator.accumulator_i[26]$_DFF_P_/D setup captured at 1356.3 ps, not at 678.2 ps
   loop report: ... and 1484 more in the report
   loop report: FAIL

The two runs are compared in the following table.

================== ====== ======== ================= ==================
constraints        exit   findings accumulator loops worst accumulator
================== ====== ======== ================= ==================
func               0      0        15 timed          +23.3 ps (lane 3)
lane 3 multicycle  1      1504     14 timed          +29.2 ps (lane 4)
================== ====== ======== ================= ==================

Further copies, each with one line added, also failed on L6e, as the
following table shows. The cell names are those of L6e.

================================================================= ======== ==========================================
added constraint                                                  findings first kind of finding
================================================================= ======== ==========================================
false path between ``accumulator_i[3]`` and ``[20]`` of lane 4    2        no setup and no hold check for the pair
false path through ``_127371_/Y`` in lane 3's adder               370      pairs and pins without a path
disabled arc ``_131417_`` A1 to Y in lane 3's adder               259      pairs without a path, the disabled arc
case analysis 0 on ``sum_first`` of lane 7                        5800     pairs without a path, arcs cut by the
                                                                           constant
max delay of 700 ps on lane 9's accumulators                      1519     setup under a max delay
min delay of 5 ps into the window gate of lane 2                  61       hold under a min delay
setup false path to the window gate ``clockgate$_535`` (lane 10)  16       no setup check
hold false path from ``accumulator_q[5]`` of lane 11              28       no hold check
15 ps of added setup margin on one pair of lane 6                 1        uncertainty 35.0 ps, not 20.0 ps
45 ps of setup uncertainty on one clock pin of lane 5             229      uncertainty 45.0 ps, not 20.0 ps
================================================================= ======== ==========================================

4. Limits
=========

Each pair and each pin is judged by its worst path alone. An exception
that names one start register together with one inner pin, and leaves
another one-cycle path between the same two registers, would not be seen.
Two such multicycle trials on lane 3 were caught, because the named pin
carried every path of the pair, and no case that escapes was built.

The clock uncertainty is taken from the majority of the loop paths, so a
margin added to every loop path alike would not be a finding. The report
prints the value that it found.

Hold is checked for exceptions at SS only, and its slack is not reported,
because hold is signed off at FF. The script takes the SPEF to belong to
the database and does not compare the two. Registers are found by the names
that synthesis gives them, so a renaming fails the check as missing
registers.
