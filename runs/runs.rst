..
   ----------------------------------------------------------------------
   runs.rst  Table and records of the runs that decided something
   ----------------------------------------------------------------------

==================
Coltsfoot-CLI runs
==================

All runs are at full size, 15 lanes and 16 SRAM macros, with the clock at
678.168 ps, except S8 and G1 to G3, which are the 1,536 MHz grade's at
651.042 ps. Slacks are at SS with 5% OCV and 20 ps setup uncertainty
(setup) and at FF (hold), in ps. Overflow is the global router's. Area is
the standard-cell area in um2 without macros, taps or fill.

1. Table of runs
================

The runs are listed in the following table in the order in which they were
made.

===== ======================= ============== ======== ============ ====== ========= ===== ======= ======
run   netlist                 stage reached  WNS      TNS          hold   overflow  DRC   cells   area
===== ======================= ============== ======== ============ ====== ========= ===== ======= ======
S1    first RTL               synthesis      -200     -75,347      --     --        --    68,618  10,322
S2    first RTL, final script synthesis      +27      0            -15    --        --    68,275  10,372
L1    S2                      detailed route -213.7   -77,273      +4.3   0         0     76,854  12,366
L1e   S2                      ECO            -199.4   -81,674      +8.2   0         0     78,359  12,476
L2    S2, rebuilt             detailed route -163.8   -175         +7.8   0         0     77,671  12,428
S3    pipelined RTL           synthesis      +1       0            --     --        --    70,593  10,641
L3    S3                      placement      -1.4     -1.5         -12.3  --        --    75,722  --
L3g   S3                      global route   -155.1   --           --     0         --    --      --
L4    S3, make flow           detailed route -118.0   -8,265       +8.8   0         0     81,217  13,232
L5    S3, H = 144.72          detailed route -121.2   -215         +8.5   0         0     80,688  13,191
S4    S3, one rst_n bound     synthesis      +1       0            --     --        --    71,304  11,010
L6    S4, H = 144.72          detailed route +2.4     0            -2.0   0         0     81,414  13,270
L6e   L6                      ECO            +2.1     0            +10.7  0         0     83,107  13,394
S5    reset bypass gate       synthesis      +1       0            --     --        --    72,091  11,068
L7    S5, scan_out buffers    ECO            +16.5    0            +10.2  0         0     83,606  13,413
L7s   L7, skew bound 30 ps    ECO            +8.1     0            +11.2  0         0     83,698  13,456
L8    S5, scan paths timed    ECO            -3.2     -3.2         +11.8  0         0     83,236  13,448
S6    tone writer gate        synthesis      +1       0            --     --        --    72,208  11,044
L9    S6                      ECO            +12.4    0            +10.1  0         0     83,111  13,398
L10   L9, M8 and M9 at 7.2 um ECO            +10.2    0            +10.9  0         0     82,721  13,366
L12   L10, routed from M2     ECO            +8.4     0            +11.3  0         0     82,708  13,365
L13   S6, scan_en timed       ECO            +10.5    0            +13.4  0         0     83,492  13,410
S7    release 1.1 patch       synthesis      +2       0            --     --        --    72,241  --
E1    L13, EVICT ECO          ECO            +10.5    0            +13.0  --        0     83,522  13,413
S8    S7 at 651.042 ps        synthesis      +2       0            --     --        --    71,803  --
G1    S8                      ECO            -76.7    -3,169.6     +12.8  0         --    86,166  13,757
G2    S8, scan_en into pclk   ECO            +8.0     0            +10.8  0         0     83,371  13,517
G3    S8, release 1.0 pins    ECO            +7.4     0            +10.6  0         0     83,360  13,489
===== ======================= ============== ======== ============ ====== ========= ===== ======= ======

Synthesis slacks (S1 to S3, S7) are the synthesis tool's own estimate of the
layout with ideal clocks. S2 was timed with an extra 5% late derate as room
for placement. L3g is the global-route stage of the same run as L3.

2. Trial synthesis (S1, S2)
===========================

The first synthesis gave 68,618 cells, of which 15,116 are flip-flops, and
10,322 um2 of cells next to 6,880 um2 of macros. With the clock-tree, hold
and repair cells the placed design comes to about 77,000 cells, the nearest
to the planned 80,000 that the accepted lane counts allow, so ``LANES``
stays at 15. After scan flip-flops replace the plain ones, cells and macros
need an L core of 29,339 um2 at 63%, which sets the outline height to
142.02 um (width 284.04 um, notch 142.02 by 71.01 um).

3. First layout (L1, L2)
========================

The first layout reached detailed routing with no overflow and no router
violation, but missed setup by 214 ps. The worst paths were read from the
finish stage's report:

.. code-block:: text

   -213.7  scan_lockup_0 (pclk latch) to reports.report_tdata[45]/SI
   -170.5  rst_n to report_tvalid
    -99.6  rst_n to aggressors.snapshot_high[18]
   -129    detection.multiply_sum to product_low (60 x 8 product in one stage)
   -121    power.magnitude_i to square_i_high

The lockup latch path is a crossing that only shift mode uses, and the rst_n
paths are the asynchronous assertion through the reset tree. Both got a
bound with a written reason in the constraints. The product paths were
split into digit products in the RTL (lane, rotator, power unit, threshold
multiply), and the report stream got a skid register.

4. Pipelined RTL (S3, L3)
=========================

After those changes the placed setup WNS improved from -146.3 to -1.4 ps
(L3, two endpoints). After the clock tree, the rst_n paths to
``report_tvalid`` and ``tone_tready`` miss by 155 and 106 ps. The bound of
one period with ``-ignore_clock_latency`` still counts the mean clock
latency of about 300 ps into the input delay, so the bound pays the tree
once. Under the ordinary port check the same path passes with 82 ps. This
is open in ``signoff/pending``.

L4 is the same netlist through the committed flow to detailed routing and
extraction: -118.0 ps on rst_n to ``report_tvalid``, -53.4 ps on rst_n to
``tone_tready``, and register paths down to -64.8 ps (lane and power-unit
digit products, the table's compare stage) after the clock tree, with no
router violation and hold met at +8.8 ps.

5. Outline and the rst_n bound (L5, S4, L6)
===========================================

The pipelined netlist needs more area, so the floorplan check read 65.5%
starting utilization at H = 142.02 um. H was raised to 144.72 um (width
289.44 um, notch 144.72 by 72.36 um), which gives 63.0% (L5). The rst_n
paths to the stream ports still missed there, by the latency that
``-ignore_clock_latency`` leaves in the input delay.

The one-period exception on rst_n through ``port_reset_n`` to the ports
was removed, so those paths fall under the four-period bound of every rst_n
path. The port gates have their own reset synchronizer, so the path is two
cells long. The same exception also crashed the timer of the early
sign-off on the placed design (a segmentation fault in the match of the
``-through`` net). With it removed, synthesis still meets its estimate
(S4), and L6 reaches detailed routing with +2.4 ps setup at SS and
-2.0 ps hold at FF by the flow's own extraction, with no overflow and no
router violation. The start and end lines of L6 are shown below.

.. code-block:: text

   figures place: cells 76011 cell_area_um2 12576.6 utilization_pct 64.3
   figures place: setup_wns_ss 2.3 setup_tns_ss 0.0 hold_wns_ff -12.2
   figures 5_finish: cells 81414 cell_area_um2 13269.7 utilization_pct 66.6
   figures 5_finish: setup_wns_ss 2.4 setup_tns_ss 0.0 hold_wns_ff -2.0
   ok   utilization  63.1 % at the start (cells 12226 um2, macros 7022 um2, L core 30483 um2)
   ok   scan chains  16 chains of 1043 to 1044 flops (spread 0.1 %)

The ECO stage on L6 (L6e) repaired hold to +10.7 ps at FF and left setup at
+2.1 ps, with no router violation.

The routed netlist of L6 was proved equal to the RTL (equivalence, 27 s).
The early sign-off on the placed L6 design passes lock, placement,
constrained and exceptions, and fails sdc on the func-mode input delay of
``scan_in``, which is open in ``signoff/pending``.

6. Whole sign-off of L6e
========================

The whole run W2 on the L6e layout meets setup and hold in both modes at
every corner (+1.8 ps setup at SS in func, +10.1 ps hold at FF), and
passes placement, structure, grid, equivalence, the RTL check, the bench,
coverage, LVS, routing, clocks and the constraint checks. Its record is
``runs/signoff_w2.rst``. Its power, IR, DRC, gate-simulation and mutant
verdicts were not available when the record was written, and no
``runs/signoff.csv`` has been recorded yet.

7. Reset bypass, scan ports and bumps (S5, L7, W3)
==================================================

The reset synchronizers' bypass multiplexer was merged by synthesis into
an OA222 with a consensus term, through which the raw reset pins reached
about 3,900 points (W2). The bypass is now a kit AND gate of test_mode and
the pin, ORed with the synchronizer's output, so that in functional mode
the gate's output is constant. scan_in is held by case analysis in the
functional constraints, and the chain stitching puts a buffer between
each scan_out gate and its port. S5 meets the synthesis estimate with
1 ps to spare, and L7 reaches the ECO stage at +16.5 ps setup and
+10.2 ps hold.

The whole run W3 on L7 (``runs/signoff_w3.rst``) passed the reset
crossing, but found the scan_in ports unbuffered and shift hold missed by
59 ps, because the layout had read the same case analysis. Fed at the
chip's bumps, the IR drop was 3.7%. The scan shift simulation failed on
all 16 chains: the 746 inferred clock gates had their test enable tied
low, and 5,692 flip-flops behind them did not shift.

The clock report read a register skew of 40.9 ps at SS on L7. With the
tree bounded to 30 ps (L7s) it read 30.8 ps, for 8 ps of setup slack.

8. Scan paths in the layout and the tone writer's gate (L8, S6, L9)
===================================================================

The layout now reads ``constraints/flow.sdc``, the functional constraints
with scan_en and scan_in released, so that scan paths get port buffers and
hold repair, and the scan swap connects every inferred gate's test enable
to scan_en. The floorplan check traces each clock gate's SE back to
scan_en, and failed on L7 with 746 of 790 gates.

L8 missed setup by 3.2 ps on one path, from tone_tlast into the tone
writer's gate enable:

.. code-block:: text

   270.0  587.3 ^ input external delay
     0.5  724.4 ^ writer.writer_gate.gate/ENA (ICGx1_ASAP7_75t_R)
   126.5  804.7   clock network delay (propagated)
   -63.5  721.1   library setup time
    -3.2          slack (VIOLATED)

The gate's clock pin lies 190 ps ahead of the registers, and the input
reached the enable through ready_next although no beat is accepted while
ready is low. The enable term for ready rising is now written from the
registered state alone, as the same function (S6). L9 reaches the ECO
stage at +12.4 ps setup and +10.1 ps hold. On L9 the scan shift simulation
passes on all 16 chains, the loop report finds the 15 accumulator loops
at +30.1 ps and the 15 window-maximum loops at +50.1 ps with no
exception, and the four-state reset check passes.

9. Power grid (L10)
===================

In W3 the drop was largest at the tone and sequence macros in the upper
right, which draw 78.5 mW of the 105.2 mW. M8 and M9 carry no signal, so
their straps were widened to 2 um, the layers' widest, and repeated every
7.2 um in place of 1.6 um every 21.6 um. The power and ir checks on L10
(own output folder, same configuration with L10's files) gave the figures
below.

============ ========== ==========
rail         W3 (L7)    L10
============ ========== ==========
VDD          3.69%      1.55%
VSS          3.46%      1.58%
============ ========== ==========

L10 reaches the ECO stage at +10.2 ps setup and +10.9 ps hold. A rebuild
of the same commit in the main build folder gave the same figures.

10. Mutants
===========

The mutation check of W3 passed, with the survivors below. Each is open
until the bench catches it.

.. code-block:: text

   1    rtl/aggressor_table.sv:204  c_target[2] stuck at 1 in 'c_valid & c_target[entry]'
   3    rtl/rotator.sv:123          bit 1 of the q_cosine partial sum stuck at 0
   4    rtl/clock_gate.sv:12        test enable inverted at a lane gate's SE
   91   rtl/rotator.sv:177          copy_valid of region 0 not reset
   103  rtl/lane.sv:190             capture_pass_end of lane 9 stuck at 1

Survivor 1 rounds an entry's filter update by another entry's new value.
The generated case ``filter_rounding``, run after ``close_powers``, now
catches it (FILTERED 977 for 976 on the mutated copy, pass on the RTL).
The other four change nothing at the ports. Survivor 3 alters bit 1 of a
sum whose operands are shifted by 4 or more, so that bit is always 0; a
formal check of the rotator alone proved the mutated copy equal, and the
same check told a bit-4 mutant apart. Survivors 4 and 91 only hold a
lane's clock gate open in cycles in which every register behind it
reloads its own value, and survivor 103 sets a tag that is read only with
lane 9's own result beat. These three rest on reading the RTL and on
passing bench runs of mutated copies, which is no proof, and stay listed
as weaknesses.

11. Routing from M2 (L12)
=========================

W4 ended with one DRC marker beyond a stock block's classes,
V0.M1.AUX.3 on pin B of an OR2x2, where the router had drawn a 36 nm M1
wire across the pin arm between two vias. W3 had the same marker on the
same pin of another OR2x2. Detailed routing now takes its bottom layer
from the global route (M2), as stock blocks do, so M1 holds the cells'
pins alone. L12 routes with no M1 wire and no router violation, at
+8.4 ps setup and +11.3 ps hold in the flow's own timing. Sign-off's
routing and drc checks on L12 (own output folder) passed, the deck on
87 of the die's 435 windows.

The project's checks on L12 gave the figures below.

.. code-block:: text

   floorplan   63.3 % at the start, 0 misses, 790 of 790 gates on scan_en
   cells       82,708 standard cells, SLVT 9.5 %, 99.9 % of flip-flops gated
   clocks      clk SS: registers 277.3 to 308.0 ps (mean 291.4, spread 30.7)
               SRAMs +16.9 to +70.5 ps after the registers' mean
               clk FF: mean 167.0 ps, spread 21.8 ps
   loops       accumulator +20.0 ps (lane 14), window maximum +54.2 ps (lane 3)
   scan        16 chains pass, 1,043 or 1,044 flip-flops, chain 0 with a lockup
   xcheck      pass, 885 clk and 74 pclk edges


12. Whole sign-off of L12
=========================

The whole run W5 on L12 (``runs/signoff_w5.rst``) ended SIGNOFF PASS,
with 27 checks passed and none pending: setup +17.1 ps at SS and hold
+9.6 ps at FF in func, shift +4.33 ns, IR drop 1.58%, power 105.6 mW,
DRC with no marker beyond the stock classes on the 87 windows that it
drew, and mutants at 93.3% with survivor 1 caught. ``runs/signoff.csv``
holds its figures.

13. Own checks seen to fail
===========================

Each of the project's own checks was seen to fail once on a bad input, as
listed below.

=========================== ===============================================================
check                       bad input and failure
=========================== ===============================================================
floorplan check             L7, whose inferred gates had SE tied low: 746 of 790 gates
                            without scan_en
clock report                L7 with a bound of 30 ps: register skew 40.9 ps
loop report                 a multicycle on lane 3's accumulator (``runs/loop_report.rst``)
scan shift simulation       a chain cut at one SI pin, and L7 (``tb/README.rst``)
four-state reset check      four broken copies of the RTL (``tb/README.rst``)
bump feed points            a DEF without VSS on M9, and a configuration out of date
cell count                  ``tests/cases/checks/count_cells_slvt.v``
flow gate                   ``tests/cases/checks/flow_gate_negative.log``
``make bench``              ``random_start`` given a second case, which it does not take
port report                 G2 with ``PORT_MARGIN=30``: tone inputs at 22.5 ps and
                            ``report_tready`` at 19.2 ps below 30 ps (exit 1)
=========================== ===============================================================


14. Scan-enable tree (L13)
==========================

Up to L12 ``scan_en`` was held by case analysis in both sign-off modes
and had a false path in the layout's constraints, so the net to 16,692
scan flip-flops and 790 clock gates was buffered for slew and load only.
The layout's constraints now time it at the core clock, with an input
delay of 0 against the tree's mean arrival, and the shift mode leaves it
free against its 5 ns port budget. ``scripts/scan_enable_report.tcl``
(``make scan-enable-report``, one of the own checks) reads the shift mode
one corner a session and reports the tree's delay from the port to every
scan flip-flop and clock gate, with the setup and hold slack from the
port.

Freed in the shift mode, ``scan_en`` also showed a path through the
``scan_out`` gates, from one 5 ns port budget into another, which no
layout can meet. Those gates now take ``test_mode``, which stands still
in every test mode and holds ``scan_out`` low in operation as before.
The scan shift simulation traces each chain's end through that gate.

.. code-block:: text

   layout  corner  delay from the port (ps)        setup from scan_en       hold from scan_en
   L12     SS      138 to 1,380, spread 1,242       -1,464.2 at scan_out[14]  +40.7
   L12     FF      71 to 671, spread 601            -776.2 at scan_out[14]    +21.1
   L13     SS      124 to 399, spread 275           +4,413.3                  +36.6
   L13     FF      66 to 229, spread 163            +4,662.3                  +20.9

The report failed on L12, as the table shows, and passes on L13.

15. Clock skew trim (L13)
=========================

With the scan-enable tree timed, the placement moved and the routed
``clk`` tree of L13 spread its register arrivals over 35.8 ps at SS
(276.8 to 312.6 ps), over the clock report's bound of 35 ps. The tree
builder's own estimate was 24 ps (294 to 318 ps). The routed wires came
out 11 ps faster than that on average, and up to 17 ps faster on the
leaves under the sequence store's gate, which made the earliest
registers. Three changes to the tree were tried first.

==================================== ============ ============= ======
change                               spread, SS   setup, SS     hold
==================================== ============ ============= ======
none (builder bound 30 ps)           35.8         +10.5         +13.4
builder bound 25 ps                  35.8         same tree     --
builder bound 20 ps                  35.4         +6.3          +13.5
sink clusters of 20 um (from 40)     37.7         +12.7         +13.5
ECO trim, 6 leaf buffers delayed     31.7         +10.5         +13.4
==================================== ============ ============= ======

The ECO stage now reads the extracted arrivals and delays, by one
BUFx4f, each leaf buffer whose registers all arrive more than 32 ps
(``CLOCK_TRIM_SPREAD``) before the latest register. On L13 it delayed
six leaf buffers, and the registers lie between 280.8 and 312.6 ps at SS
(31.7 ps) and within 21.5 ps at FF. The routing stayed clean and the
flow's slacks did not move. The other own checks on L13 gave the figures
below.

.. code-block:: text

   loops       accumulator +27.5 ps (lane 14), window maximum +54.8 ps (lane 0)
   cells       83,492 standard cells, SLVT 11.3 %, 99.9 % of flip-flops gated
   scan        16 chains pass
   flow gate   setup +10.5 ps, hold +13.4 ps, 0 router violations

16. Clock-gate activity
=======================

Two mutants of W3 held a clock gate open and changed nothing at the ports
(survivor 4, a lane gate's test enable inverted, and survivor 91, the
rotator's ``copy_valid`` of region 0 not reset). ``tb/gate_activity_tb.sv``
runs the unchanged testbench and counts the edges of all 44 RTL clock
gates in windows where each unit is idle (``tb/README.rst``, section 5).
``make gate-activity`` runs it on ``workload``, ``framing`` and
``resets``. It is an own check and a CI step.

On the RTL every gate shows 0 edges in its windows. With survivor 4 the
gate of lane 3 toggles in every idle cycle (269,029 edges in
``workload``), and with survivor 91 the rotator and lanes 0 to 3 see an
edge at each reset release (35 in ``resets``). Both mutated copies fail
the check while their bench runs end with BENCH PASS. Sign-off's own
mutation check does not run this top, so both may still be counted as
survivors there.

17. Survivor 103
================

Survivor 103 holds lane 9's ``capture_pass_end`` at 1. The power unit
reads a beat's pass-end tag only on the row's last beat, which is lane
0's, so the mutant is expected to change no port. No test can then catch
it, and a proof was tried instead. The equivalence checker compared the
RTL with a synthesized copy of the mutant (the stuck value set by a
parameter on lane 9 only), over the whole block.

========================= ======= =====================================
mode                      time    verdict
========================= ======= =====================================
replace (the CI job)      794 s   inconclusive, no relation found
reset, both resets held   1,570 s inconclusive, budget used up
========================= ======= =====================================

Both runs ended with exit 2, which is no proof. The difference lies in
the alignment of the power unit's lane count with the result chain, an
invariant that the checker did not find. Survivor 103 stays open.

18. Lane counts
===============

``model/address_map.py`` passes at 6, 8 and 10 to 15 lanes and fails at
7 and 9, where the last pass needs a seventeenth block of 120 sequence
rows in eight macros of two blocks. The sequence store now stops
elaboration at those counts and outside 6 to 15, with a message that
names the supported counts. Yosys's SystemVerilog reader stops with it
at 5, 7, 9 and 16 and elaborates 6, 8 and 10 to 15, and Verilator
prints it at 7.

19. Bench additions
===================

An event and a W1C clear of its interrupt class in one ``clk`` cycle are
now aimed at from the ports (``tb/README.rst``, section 6). The ``apb``
test finds the cycle in which an empty occasion's DONE event is set by
halving a bracket of read offsets, then aims three clears at it and one
at each side. In the sign-off bench the coincidence was hit 3 times
(``FIGURE w1c_coincidence_hits 3``), and the status and ``irq`` stayed
set each time. A copy of the registers in which the clear wins failed
the test with 6 errors, and the bench before this change passed it.

``make random-starts`` runs ``random_start`` and ``workload`` in
Verilator and in the simulator, and the four-state reset check, from
seeds 1 to 8 (``tb/README.rst``, section 7). All 40 runs passed on the
RTL with the assertions held until each unit's first reset. The RTL
before that change failed at seeds 2 and 3.

The ``workload`` case passed once with the design at 6 lanes (outside
CI, ``tb/README.rst``, section 8). Its occasions of four comb offsets
took 288,212 and 288,210 cycles against the bound of 4 x 5 x 14,400 + 900
= 288,900, which gives 72,053 cycles a comb offset against 72,225. A
single comb offset's bound, 5 x 14,400 + 900, is 72,900.

20. Whole sign-off W6 and release run R1
========================================

The whole run W6 (``runs/signoff_w6.rst``) rebuilt L13 on a clean clone
of commit 1a8f2fc beside the locked limits and ended SIGNOFF PASS, with
``lock`` and ``rebuilt`` judged: setup +19.9 ps at SS and hold +10.8 ps
at FF in func, shift setup +4.31 ns, IR drop 1.59%, power 105.6 mW,
mutants 93.3%. The project's own checks passed after it. It recorded
``runs/signoff.csv``.

The release run R1 (``runs/release_1_0.rst``) ran ``--release`` on commit
1ed466e with the same layout and ended SIGNOFF PASS, 30 checks passed and
nothing open, ``record`` within 2% of W6 on all 20 figures. Release 1.0
is that commit.

21. Release 1.1 ECO stage (S7, E1)
==================================

S7 synthesized the patched copy of release 1.1 with release 1.0's script:
72,241 cells against S6's 72,208, so the patch counts 33 gates. The ECO
stage (``flow/eco_evict.tcl``) edited L13's routed database into E1 in
under a minute. Three tries were needed before E1.

=========================================== ================================================
first result                                cause and fix
=========================================== ================================================
sign-off's netlist reader stopped: a new    Cell and output net had one name. Nets now end
cell and a net of the same name             in ``_out``.
5 of 16,719 registers differ from S7        The register file's gate enable also holds
(``equiv``): ``interrupt_status[3]`` and    ``!apb_running & |interrupt_status``, which now
four strobes cleared in every enabled cycle covers bit 3. The OR into the enable gained an
                                            AND2 of the APB reset state and bit 3.
one start cell moved by a site              A check after each step showed the move in
(``frozen`` placement)                      repair, which placed 4 hold buffers (the
                                            cause inside repair was not traced). Start
                                            cells are now locked from the first edit on.
                                            Locked alone, repair's hold padding added 110
                                            buffers over the design. With every start
                                            cell and untouched net also marked
                                            don't-touch, repair works on the ECO's own
                                            cells and nets, and adds none.
=========================================== ================================================

E1 adds 30 cells, takes out 328 fill and decap cells within 3 um of the
new cells and puts 271 back, and routes 73 nets again with 0 router
violations. In sign-off's checks on E1, ``frozen`` found 30 cells added,
0 removed, 0 resized, 0 moved and 78 nets rerouted, with ports, pins, pin
order, outline, placement and clock tree unchanged apart from the four new
sinks. ``equiv`` proved all 16,719 registers and 102 outputs equal to S7,
and the routed netlist was proved equal to the patched RTL by equivalence
in 21 s. Timing in both modes equals L13 within 0.6 ps (setup +19.9 ps at
SS and hold +10.8 ps at FF in func, shift setup +4.31 ns).

22. Release 1.1 runs W7a, W7 and R2
===================================

W7a rebuilt release 1.0 on a clean clone of commit 3cfcafa, with the
Makefile that also builds the ECO, and ended SIGNOFF PASS with 30 checks
passed; the own checks all passed after it. W7 recorded the ECO
configuration's main figures in ``runs/signoff.csv``. The release run R2
on commit 488a05f ended SIGNOFF PASS with 31 checks passed, ``frozen``,
``lock`` and ``record`` among them, and nothing open. Release 1.1 is that
commit (``runs/release_1_1.rst``).


23. The 1,536 MHz grade (S8, G1 to G3)
======================================

S8 synthesized release 1.1's patched copy at 651.042 ps with release
1.0's script and the grade's functional constraints: 71,803 cells, 16,702
of them registers, with the clock met by 2 ps in synthesis' own layout
estimate and 19.1% SLVT. That is 438 cells fewer than S7 at 678 ps, and
far inside the 110,000 cells that the machine signs off in one level.

G1 ran the release's stages on S8 with the grade's constraints. Placement
met +1.0 ps with ideal clocks, but after the tree the worst path was
-211.6 ps, from ``scan_en`` into the bridge's clock gate and the ``pclk``
flip-flops' SE pins. With 12.5 ``clk`` periods a ``pclk`` period the
timer paired each ``clk`` launch with the ``pclk`` edge 325 ps later.
Repair chased those paths, which sign-off never times (``scan_en`` is
held in ``func`` and timed at 10 ns in ``shift``), and raised the SLVT
share from 11.6% at placement to 30.7%, over the cap. In the functional
constraints alone G1 met +1.0 ps.

G2 added one bound to ``constraints/flow_1536.sdc``: ``scan_en`` into
``pclk`` has one ``clk`` period, as it has in release 1.0. The tree then
left -55.1 ps, repair closed it, and the routed layout met +8.0 ps setup
at SS and +10.8 ps hold at FF with 13.6% SLVT and 0 router violations.
Its abstract differed from release 1.0's in 600 lines: the pin placer
orders the left edge by the netlist's connections.

G3 places every pin from release 1.0's committed abstract
(``PIN_SOURCE``). Its abstract equals release 1.0's byte for byte, and it
is the layout of release 1.2. The figures below are G3's against release
1.1's layout E1, from the runs named.

=================================== ============= ============= ==================
figure                              E1 (1.1)      G3 (1.2)      source
=================================== ============= ============= ==================
clock                               678.168 ps    651.042 ps
setup, ``func``, SS (sign-off)      +19.9         +13.3         R2; ``--only`` run
hold, ``func``, FF (sign-off)       +10.8         +10.6         R2; ``--only`` run
hold, ``func``, SS (sign-off)       --            +28.6         ``--only`` run
setup, ``shift``, SS (sign-off)     +4,309.9      +4,271.6      R2; ``--only`` run
setup and hold, layout stages       +10.5, +13.0  +7.4, +10.6   E1, G3 stage logs
worst path, SS                      --            lane 14       ``--only`` run
accumulator loops, worst            +27.5         +33.0         loop report
window-maximum loops, worst         +54.8         +46.1         loop report
SLVT share                          11.3%         13.3%         count_cells.py
placed cells                        83,522        83,360        stage logs
cell area, um2                      13,413        13,489        stage logs
utilization at the start            --            63.4%         floorplan check
utilization after routing           67.0%         67.3%         stage logs
scan chains                         1,043-1,046   1,043-1,044   floorplan check
router violations                   0             0             flow gate
=================================== ============= ============= ==================

The ``--only`` run is ``signoff run signoff/coltsfoot_1536.toml --only
slack,electrical,clocks`` on G3: all three passed (setup_slack_ns
0.013255, hold_slack_ns 0.010629). Its worst setup path runs inside lane
14's correlator, from ``input_element_i[6]`` to ``product_ii_high[12]``,
a multiplier stage and not a loop. Power and IR drop come from the whole
run W9 (section 24).

The port report (``make g1536-port-report``) on G3 gives the worst setup
slack of each ``clk`` port group at SS and the delay spent inside the
block against the grade's internal shares (specification, section 11.1).

================= ===== ============= ============= ============
group             ports slack, ps     inside, ps    share, ps
================= ===== ============= ============= ============
tone inputs       34    +29.9         245.9         321
``tone_tready``   1     +88.8         149.2         --
``report_tready`` 1     +51.1         96.6          254
report outputs    66    +54.8         97.2          204
================= ===== ============= ============= ============

The inside delays of outputs include the launching register's
clock-to-output. Release 1.1's layout E1 gives +81.1, +129.5, +21.5 and
+44.8 ps for the same groups at its own period.

The project's own checks on G3 (``make g1536-own-checks``) all passed:
floorplan (L outline, 63.4% at the start, pins on their edges, 16 chains
of 1,043 to 1,044 flops, every gate's SE on ``scan_en``), cells (13.3%
SLVT, 99.9% of flops gated), clocks (registers within 27.6 ps at SS and
18.4 ps at FF), scan-enable tree (shift setup +4,382 ps, hold +51.4 ps
at SS and +25.5 ps at FF), loops, ports, scan shift of all 16 chains,
four-state reset, clock-gate activity (44 gates), random starts and bump
feed points. The three simulations that run the bench were repeated at
the grade's period once ``BENCH_PLUSARGS`` passed it (section 24).

24. Runs W8, W9 and CI of the grade
===================================

W8 ran ``make signoff`` once on a clean clone of commit 59276bd, beside
the lock, before any grade work: it rebuilt release 1.0 from synthesis
and release 1.1's ECO on it, and ran both configurations and both sets of
own checks in one make, in 9,687 s. Release 1.0's run ended SIGNOFF PASS
with 30 checks passed (frozen, antenna, levels and faults not
applicable), release 1.1's SIGNOFF PASS with 31 passed (antenna, levels
and faults not applicable), and every own check of both layouts passed.
The later changes to the shared constraints, the synthesis script and
the pin script leave both releases as W8 built them: the main tree's
rebuilt netlist, routed DEF and routed netlist of release 1.0, and the
synthesis and routed DEF of release 1.1's ECO, equal W8's byte for byte.

W9 recorded the grade's main figures on G3 in ``runs/signoff.csv`` with
two ``--record --only`` runs (``lock,design,bench,size,placement,
constrained,slack,power,ir,goals``, then ``exceptions,routing``); every
check that they ran passed. Power at TT on the workload is 109.63 mW
(SRAM macros 81.28 mW, clock 5.20 mW, leakage 2.27 mW) against release
1.1's 105.61 mW, and the static drop is 1.61% on VDD and 1.64% on VSS
(11.5 mV) against 1.56% and 1.59%, both beside the same sequence macro.
Sign-off counts 71,507 logic cells in S8 (``size``) and 83,360 placed.

The CI emulation ran ``bash .ci/run`` on a clean clone of commit 9825748
with an empty HOME, beside W8: exit 0, "12 passed, 0 failed", in
1,564 s. The grade's flow on that clone gave a routed DEF equal to G3's
byte for byte. The grade's steps in it: synthesis, the flow to the ECO
stage, the floorplan and scan check, the flow gate (setup +7.4 ps, hold
+10.6 ps, 0 router violations), ``--early`` on the placed database
(lock not applicable on the clone, placement, exceptions, constrained
and sdc passed), ``lock,design,bench`` (design 14/14, bench 14/14) and
equivalence of the routed netlist with the patched RTL (EQUIVALENT in
25 s).

25. Release run R3
==================

R3 ran ``make g1536-signoff SIGNOFF_ARGS="--release -j 6"`` on a clean
clone of commit 100a274 beside the lock. It rebuilt G3 byte for byte,
ended SIGNOFF PASS with 30 checks passed (``lock``, ``rebuilt`` and
``record`` among them) and nothing open, and every own check passed on
G3 after it. Release 1.2 is that commit (``runs/release_1_2.rst``).

26. Release 1.3 ECO (S9, P1 to P9, T1)
======================================

S9 synthesized release 1.3's patched copy at 651.042 ps with the grade's
settings: 70,302 cells, the reference of the equivalence checks. It is
1,501 cells fewer than S8 for a patch of a few dozen gates, because the
whole-block synthesis picks its structures afresh, so the change bounds
take the patch's gate count from the register file synthesized alone:
2,661 cells before the patch and 2,691 after it, 30 gates
(``make spares-bounds``).

Every P run is ``make spares-stage`` on release 1.2's layout G3, rebuilt
on this machine with its Liberty equal to ``views/release_1_2``. The
runs went as follows.

==== ============================================ ==========================================
run  change                                       result
==== ============================================ ==========================================
P1   groups legalized from the fill nearest       10 spare pins without access with every
     to each point, new nets routed around        start wire held
     held wiring
P2   only fill under at most 1 taken M2 track     pins reached, but the router stopped after
                                                  its first pass with 2,102 violations;
                                                  groups spread over up to 34 um
P3   only the clock nets held, the rest           6,185 violations after 4 rounds and 2,341
     movable (the plan's rejected method)         start nets moved: stopped
P4   cells packed a site apart into fill runs     the design's router: 1,800 violations
     under one free inner M2 track                after its first pass (``tools/logs``);
                                                  the open router: 0 in 4.7 min; 29 shorts
                                                  at flip-flops' own M2 and XOR2x1's M2 pins
P5   flip-flops only under clear M2, XOR2xp5      16 corner and end-of-line spacings after
                                                  the splice; one repair pass: 0. Setup
                                                  -18.8 ps at the stage (field gate AO21x1)
P6   SLVT field gates, started at the driver      -6.0 ps at the stage; sign-off setup
                                                  +1.5 ps; pool check: 30 cells 20.3 to
                                                  21.9 um from every group
P7   variants: the term in front of a final       -8.0 to -11.2 ps at the stage: not kept
     inverter, OR2x4, a start halfway to the
     register
P8   a further group wherever a row site is       100 groups; one cell 20.09 um away, since
     beyond 19.5 um of every group                the legalizer moved a group
P9   the same beyond 19 um                        101 groups, 2,020 spares, largest distance
                                                  18.90 um, 0 router violations, sign-off
                                                  setup +1.5 ps: the release 1.3 layout
==== ============================================ ==========================================

In P3 the router moved neighbours at nearly every site, which is the
failing case of review row 20; holding every start wire as special
wiring is what kept them in place. The pin access of P1 and P2 and the
shorts of P4 came from the held wiring over the new cells, so the packer
now chooses sites by the M2 tracks above them. The design's router does
not route around held wiring (``tools/README.rst``, section 2), so the
open router runs that one step.

P9's worst setup paths at SS in sign-off (``signoff run
signoff/coltsfoot_spares.toml --only slack``) are the new field gates on
the response bits 0 and 2 (+1.5 and +4.7 ps) and the address of
``profile_store.macro[3]`` (+5.7 ps), whose address flip-flop now also
feeds the REVISION compare; release 1.2's worst, the lane 14 multiplier
stage, stays at +13.3 ps. The capture registers stand 25 um and more
from the response logic in G3, so the field gate adds a gate to a long
wire. Hold stays at +10.6 ps at FF.

The pool check (``make spare-pool-check``) passed on P9 with 83,383
standard cells within 18.90 um of a group. On a copy of P9's DEF with
group 37's 20 cells and its tie net deleted it failed with 92 faults:
the planned group without cells, and 91 cells 20.0 to 21.8 um from every
group.

The project's own checks on P9 (``make spares-checks``) all passed:
floorplan (16 chains of 1,043 to 1,044 flip-flops, no spare on a chain),
cells (12.9% SLVT, 98.7% of flip-flops gated, the 202 spare flip-flops
having their clocks tied), clocks (registers within 26.6 ps at SS and
18.5 ps at FF, the same insertion as G3), scan-enable tree, loops
(+33.0 ps and +46.5 ps, no exception), ports (as G3), scan shift of all
16 chains, four-state reset, clock-gate activity (44 gates), the runs
from eight random start states, bump feed points, and the pool check.

T1 is the metal-only trial (``make spares-trial``) on a copy of P9 in
``build/trial``: METAL bit 0 moved from its tie-low cell to the tie-high
cell beside it, one net routed around the held wiring, 0 router
violations. Its sign-off (``signoff run signoff/coltsfoot_trial.toml
--only frozen,routing,drc,lvs``, with ``base_layers`` kept besides ports,
pins, pin order, outline, placement and clock tree) passed every check
it ran; it is not a release and was judged for nothing else.

.. code-block:: text

   PASS  frozen       7 of 7 items passed (base_layers: 0 changes)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (87 of 435 windows)
   figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0,
            nets_rerouted 2, router_violations 0, drc_violations 0
   SIGNOFF PARTIAL coltsfoot_trial (not signed off): 4 passed

The kit and the command kept every base layer through the change:
``base_layers`` found the same cells in the same places, fill included.
The figures count one cell added and one removed, which the report does
not name; the component lists of the two DEFs are the same (name,
master, status, place and orientation of all 169,004 components), so
no cell was added or removed, and the count was not traced further. The
trial joins no spare flip-flop to a clock, so its crossings and
equivalence checks were not run.

27. Runs W10 and R4 of release 1.3
==================================

W10 ran ``make spares-signoff SIGNOFF_ARGS="--record -j 6"`` on a clean
clone of commit d9c411a beside the lock and wrote the 21
``coltsfoot_spares`` rows of ``runs/signoff.csv``. It passed 29 checks
and failed ``frozen`` on its listed item alone: two ``except`` names, for
the REVISION gates and tie cells, matched no change, since only the
spare flip-flops change what the clock tree comparison sees. Commit
f42442b took them out. Its own checks did not run, as the make stopped
at the failure; ``make spares-checks`` in the work tree ran them on the
same layout (section 26).

R4 ran ``make spares-signoff SIGNOFF_ARGS="--release -j 6"`` on a clean
clone of commit 95ca052 beside the lock. It rebuilt P9 byte for byte,
ended SIGNOFF PASS with 31 checks passed (``frozen``, ``lock``,
``rebuilt`` and ``record`` among them) and nothing open, and the own
checks ran on P9 after it. Release 1.3 is that commit
(``runs/release_1_3.rst``).

28. Checks after release 1.3
============================

The pool check's failures are now shown by a committed script. ``make
spare-pool-faults`` (``scripts/spare_pool_faults.py``) runs the check on
P9's DEF as the control and then on four copies with one fault each, and
passes only if each copy fails with a FAIL line of the expected category.
In the work tree on P9, in 24 s:

.. code-block:: text

   ok    control       the unchanged layout passes
   ok    delete_group  caught, 22 FAIL lines, first group: group 37 is planned and has no cells
   ok    connect       caught, 1 FAIL lines, first open: spare_37_nand2_0 Y is connected to _000001_
   ok    untie         caught, 1 FAIL lines, first tie: spare_37_nand2_0 A is not connected
   ok    clock         caught, 1 FAIL lines, first clock: spare_37_dff_0 CLK is on net clknet_0__017343_ of clock pclk
   spare pool faults: PASS, 0 misses

The deleted-group copy fails with 92 faults, as the one-off copy of
section 26 did. The script itself was seen to fail once: given
``--clock-prefix _00000``, its clock fault put the flip-flop's clock pin
on a signal net, the check reported that pin as a tie fault, not a clock
fault, and the script ended "spare pool faults: FAIL, 1 misses".

The trial's ``frozen`` figures of one cell added and one removed
(section 26) were traced as far as the two netlists that sign-off wrote
for the comparison. They differ only at METAL bit 0: the net
``metal_field[0]`` from the tie-low cell is gone, and the tie-high cell
beside it now drives ``metal_field_high[0]`` into the field gate. The
tie-low cell is left open. The two tie cells are the only cells whose
connections changed, and their names, masters and places are the same
in both layouts, so the count follows the two cells' connections, not a
cell added or removed.

Mutant survivor 102 of release 1.3 (R4's ``mutants.csv``) is
``lane.sv:190: lanes[9].correlator.capture_pass_end stuck at 1``, the
mutant that release 1.0 and 1.2 list as survivor 103 (section 10): the
draw gave it a new number.

29. Run S1: ``make signoff`` of all four configurations
=======================================================

S1 ran ``make signoff SIGNOFF_ARGS="-j 8"`` once on a clean clone of the
release 1.3 commit 95ca052 beside the lock, with nothing else in its
tree; the make ended with exit 0 after 17,070 s (4.7 hours). In one
make it built release 1.0 from synthesis, release 1.1's ECO
on it, release 1.2's grade from its synthesis and release 1.3's ECO on
the grade, and for each ran a whole ``signoff run`` and then the
project's own checks on its layout. The CI emulation of section 28's
commit ran beside it for its first 29 minutes. The routed DEFs of all
four layouts equal the work tree's byte for byte (release 1.3's is R4's
P9, MD5 b1a70c65e63a...).

=============== ======================= ==================================== ========================
configuration   verdict                 not applicable                       ``signoff run`` time
=============== ======================= ==================================== ========================
``coltsfoot``   SIGNOFF PASS, 30 passed frozen, antenna, levels, faults      3,167 s to its last check
(release 1.0)
``_eco``        SIGNOFF PASS, 31 passed antenna, levels, faults              3,140 s
(release 1.1)
``_1536``       SIGNOFF PASS, 30 passed frozen, antenna, levels, faults      3,297 s
(release 1.2)
``_spares``     SIGNOFF PASS, 31 passed antenna, levels, faults              3,104 s
(release 1.3)
=============== ======================= ==================================== ========================

Without ``--release`` the ``lock``, ``rebuilt``, ``goals`` and ``record``
checks still ran and passed in all four: lock 2/2, 1/1, 2/2, 1/1;
rebuilt 3/3 each (LEF equal to release 1.0's, no Liberty entry different
from the committed views of the release); record 22/22, 23/23, 23/23,
23/23. ``frozen`` passed 7 of 7 in release 1.1 (30 cells added, 0
removed, 0 moved, 78 nets rerouted) and in release 1.3 (2,039 added, 0
removed, 0 moved, 148 rerouted). The figures lines give, in order of the
releases: setup slack at SS +19.89, +19.89, +13.26 and +1.54 ps; hold
+10.75, +10.75, +10.63 and +10.63 ps; power at TT 105.61, 105.61,
109.63 and 109.64 mW; synthesized cells 72,192, 72,225, 71,787 and
70,286. Each equals its release's row in ``runs/signoff.csv``.

The own checks of every layout ran after its sign-off and the make went
on past each, which it does only when every check passes: floorplan,
cells, clocks, scan-enable tree, loops, ports, scan shift, four-state
reset, clock-gate activity, random starts, bumps, and for release 1.3
the pool check. At 95ca052 ``spares-checks`` did not yet run the pool
fault copies of section 28.

.. code-block:: text

   SIGNOFF PASS coltsfoot: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS coltsfoot_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS coltsfoot_1536: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS coltsfoot_spares: 31 passed; not applicable: antenna, levels, faults
