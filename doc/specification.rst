..
   ----------------------------------------------------------------------
   specification.rst  Architecture, floorplan and clocking of the block
   ----------------------------------------------------------------------

================================
Coltsfoot-CLI specification
================================

1. Design
=========

Coltsfoot-CLI is the UE-to-UE cross-link interference search engine of the
handset modem. It is closed as one flat ASAP7 hard macro, ``coltsfoot``,
with a core clock ``clk`` of 1,474.56 MHz (678.168 ps at SS, 0.63 V,
100 C) and an APB clock ``pclk`` of 122.88 MHz that is asynchronous to it.
At the built size of ``LANES`` = 15 it holds about 80,000 placed cells and
16 SRAM macros. Ports, registers, formats and the behaviour seen from
outside are given in the Coltsfoot-CLI interface specification. This
document gives the structure behind them.

In each measurement occasion the block searches one received SRS symbol
over 4 comb offsets, 30 sequence groups, 12 cyclic shifts and 120 delay
bins a group. A comb offset is searched in ``P = ceil(30/LANES)`` passes,
and each pass loads one sequence group into each correlation lane. Within
a pass, every delay bin streams the comb's 120 tones through the rotator,
which applies the bin's twiddle. The rotated tone is broadcast to all
lanes, and each lane multiplies it by its own conjugated sequence element
and accumulates one product a cycle. At the end of a bin the lane sums
pass to the power unit, which writes one 16-bit power code a lane into
the profile. The sweep of a finished pass runs while the next pass
correlates. It finds the peak of each 10-bin window, applies the group's
threshold and hands hits to the aggressor table, which reports each hit on
the report stream.

2. Units and pipeline
=====================

The RTL holds one module per file. The units are listed below in the
order of the data flow, with their planned pipeline depths. Trial
synthesis corrects the depths.

=================== ========================================================== ==================
unit                function                                                   stages
=================== ========================================================== ==================
``tone_writer``     takes the tone stream, checks framing, writes each comb    2
                    into the free half of the tone buffer
``tone_buffer``     ping-pong store of two macros a half                       1 read, registered
                                                                               beside the macros
``search_control``  occasion, comb, pass, bin and tone counters, addresses,    1
                    and the tags that travel with the data
``twiddle``         phase ``(k*d) mod 120`` kept incrementally, quarter-wave   2
                    table of 12-bit I/Q
``rotator``         16 x 12 bit complex multiply, rounding half up and         3
                    saturation to 12-bit I/Q
broadcast           rotated tone and tags, one register stage at the corner    2
                    and one in each floorplan region
``sequence_store``  8 macros at 15 lanes, one lane pair a macro                1 read, registered
                                                                               beside the macro
``lane``            12 x 8 bit conjugate multiply, then the one-cycle          3 and the loop
                    accumulate ``acc <= first ? p : acc + p`` in 28-bit I/Q
result chain        captures each lane's sums at bin end and shifts them       1 a hop
                    lane by lane to the power unit
``power_unit``      exact I^2 + Q^2 (56 bits), float code, exact decode and    7
                    the 63-bit sum of each lane
``profile``         4 macros, four codes a row                                 1 read
``sweep``           window maxima, threshold product ``T * S``, exact compare  4
``aggressor_table`` 16 entries, match, allocate, replace, filter and age,      2 a hit
                    the EVICT event at a replacement (from release 1.1)
``report_stream``   32-beat queue and AXI4-Stream master                       1
``apb_bridge``      APB3 slave in ``pclk`` and the request handshake           2 flops each way
``core_registers``  registers in ``clk``, the far end of the handshake         2 flops each way
=================== ========================================================== ==================

Every kit cell is reached through a wrapper (``sram_256x32``,
``sram_256x64``, ``clock_gate``, ``sync_bit`` and ``reset_sync``). The
kit's SRAM simulation models OR a written word into the old contents.
The project therefore keeps its own model of each macro with a plain
overwrite, names it as the macro's model for sign-off, and uses it in
every simulation.

Control tags (first tone of a bin, last tone of a bin, end of a pass) ride
in the same pipeline registers as the data they mark, so each stage sees
a word and its tag in the same cycle. The sequence read address is issued
late by exactly the extra depth of the tone path, so that a sequence
element reaches its lane together with the rotated tone.

The aggressor table accepts one hit every 2 cycles, and each choice of
entry sees the result of the hit before it. The window maximum compares
codes as unsigned numbers, since codes order like their decoded values,
and keeps the first of equal peaks. Both sides of the threshold compare
are exact integers of at most 79 bits.

3. Memories
===========

3.1 Address maps at 15 lanes
----------------------------

All 16 macros are the kit's ``fakeram7_256x32`` (8.36 x 42 um) and
``fakeram_256x64`` (16.72 x 42 um). The three stores at 15 lanes are
laid out as in the following table.

================== ========================== ================================ ==========================================
store              macros                     word                             address
================== ========================== ================================ ==========================================
tone buffer        4 x ``fakeram7_256x32``    one tone ``{Q, I}``              half ``h`` uses macros ``2h`` and
                                                                               ``2h+1``, comb ``c`` lies in macro
                                                                               ``2h + c div 2`` at row
                                                                               ``120*(c mod 2) + k``
sequence store     8 x ``fakeram7_256x32``    ``{lane 2m+1, lane 2m}``, each   macro ``m``, row ``120*pass + k``,
                                              an 8-bit ``{SQ, SI}`` pair       lane ``l`` of a pass holds group
                                                                               ``pass*LANES + l``
profile            4 x ``fakeram_256x64``     codes of lanes ``4q`` to         macro ``q``, row ``120*f + d``, where
                                              ``4q+3``                         ``f`` is the parity of the pass's running
                                                                               number in the occasion
================== ========================== ================================ ==========================================

At 15 lanes the sequence store uses 240 of each macro's 256 rows, and the
upper half of macro 7 is unused. The profile then holds both passes of the
last comb offset searched. The register view of the sequence store and the
profile is given in the Coltsfoot-CLI interface specification, sections
3.4 and 3.5.

3.2 Other lane counts
---------------------

The RTL keeps all 16 macros at every lane count. The sequence store
holds one lane pair a word, and each pair of a pass takes a block of 120
rows. Block ``s = pass*ceil(LANES/2) + l div 2`` lies in macro ``s mod 8``
from row ``120*(s div 8)``, so each macro holds two blocks. At 15 lanes
this is the map of section 3.1. The profile keeps the map of section 3.1
and leaves the codes of missing lanes unused.

The following table gives the lane counts that elaborate. At 7 and 9
lanes the last pass would need a seventeenth block, so elaboration stops
there with a message that names the supported counts, as it does outside
6 to 15.

======= ===== ====== ==============
LANES   P     pairs  blocks used
======= ===== ====== ==============
15      2     8      16
14      3     7      15
13      3     7      16
12      3     6      15
11      3     6      16
10      3     5      15
8       4     4      15
6       5     3      15
======= ===== ====== ==============

Only 15 lanes is laid out. Another count changes the lanes' area and the
floorplan of section 6, which must be redone for it.

3.3 Access
----------

Each read word is registered beside its macro before any logic. The
macro views are typical-only, with a clock-to-output of 218 ps that
sign-off derates by 10%, and the inputs need 50 ps of hold. Every macro
sits behind its own clock gate and is clocked only while its unit reads or
writes. The sequence store and the profile are reached over APB only while
no occasion is active. The power unit's four profile writes a bin take
precedence over the sweep's reads.

4. Throughput
=============

A pass correlates without a gap between bins or between passes, and the
sweep of a pass overlaps the correlation of the next. Only the end of the
occasion's last pass adds to the search time. The budget at 15 lanes is
set out below.

===================================================================== ===================
step                                                                  cycles
===================================================================== ===================
one pass, 120 bins of 120 tones                                       14,400
one comb offset, 2 passes                                             28,800
end of the last pass (result chain, power unit, sweep of 120 rows,    at most 450
compares and table updates)
one occasion of 4 comb offsets                                        at most 115,650
allowance of the requirements for one occasion, 4 x (28,800 + 900)    118,800 (80.6 us)
===================================================================== ===================

The worst pass end has every window a hit and the report stream always
ready. At 15 lanes that is 180 compares and 180 table updates, about 420
cycles at one update every 2 cycles. The sweep reads all four profile
macros in one cycle, so 15 windows close together every 10 rows. The
compares run one a cycle behind a 16-entry queue, and the sweep pauses
its reads while the queue has no room for 15 more. A sweep that is still
running when the next pass ends (the report stream held back) stalls the
search until it finishes.

The allowance grows with the pass count, as the following table shows.

======= ===== ============================== ================================
LANES   P     correlation a comb offset      allowance for 4 comb offsets
======= ===== ============================== ================================
15      2     28,800                         118,800
14      3     43,200                         176,400
10      3     43,200                         176,400
6       5     72,000                         291,600
======= ===== ============================== ================================

The testbench prints ``FIGURE cycles_per_comb`` (cycles from an
occasion's first correlation cycle to its summary beat, divided by the
comb offsets searched, the largest over the sustained workload), ``FIGURE
lanes`` (read from the ID register) and ``FIGURE passes_per_comb``.
The specification's limit holds ``cycles_per_comb - 14,400 *
passes_per_comb`` to at most 900 and pins the pass count to
``ceil(30/lanes)``.

5. Clocks, resets and test
==========================

5.1 Clocks and crossings
------------------------

Both clocks come from the modem top. The crossings between them are
listed below.

================================ =============== ================================================
crossing                         direction       scheme
================================ =============== ================================================
APB request (level), with        ``pclk`` to     2-flop synchronizer on the request, the held
address, data and direction      ``clk``         fields qualified by it
held stable
acknowledge, with read data and  ``clk`` to      2-flop synchronizer on the acknowledge, the held
error held stable                ``pclk``        data qualified by it
IRQ_STATUS bits                  ``clk`` to      one sticky level a class in ``clk``, each
                                 ``pclk``        synchronized by 2 flops and used directly as the
                                                 interrupt status (three classes in release 1.0,
                                                 four from release 1.1)
reset state of each domain       both ways       2-flop synchronizer
``rst_n``, ``presetn``           pin to domain   reset synchronizer, asserted asynchronously and
                                                 released on the domain's clock
================================ =============== ================================================

Events cross as levels, because a toggle loses two events that come one
``clk`` cycle apart and shows a false event after a reset of one side.
The ``pclk`` side keeps no edge detector. ``irq`` is formed from the
synchronized levels and IRQ_ENABLE, so no state on the ``pclk`` side can
miss an event. A clear is carried by the request handshake, an event in
the same ``clk`` cycle as the clear wins, and the ``clk`` side clears the
levels when it sees ``presetn``'s reset state.

5.2 Resets
----------

What each reset alone does, and the minimum length of each, is given in
the Coltsfoot-CLI interface specification, section 4.1. The minimum length
covers the other domain's synchronizer, the completion of a pending
access and one cycle of clock-gate latency.

Datapath flip-flops have no reset. Control flip-flops reset synchronously
from their domain's reset synchronizer, because the kit's scan flip-flop
has no asynchronous reset. The two reset synchronizers are the only
asynchronously reset flip-flops, and ``test_mode`` bypasses them.

5.3 Clock gating
----------------

Every unit and every SRAM has its own architectural clock gate behind
``clock_gate``. The gate is enabled while the unit works, while its
domain's reset is asserted (so that the synchronous reset reaches the
unit), and while ``scan_en`` is high. Synthesis gates every other enabled
register bank of 8 bits or more.

5.4 Scan
--------

Full scan uses 16 chains balanced to within 5% of their mean length, with
lockup latches where a chain passes from one clock to the other. No chain
ends on the first stage of a synchronizer. In the ``shift`` mode both
clocks run at 100 MHz. The RTL carries the scan ports with ``scan_out``
tied low, and the chains are stitched in the layout.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 2:1 rectangle of width ``W = 2H`` with its lower-right
quarter (``W/2 x H/2``) left to the receive FFT. The core is therefore an L
of area ``1.5 H^2``. No rows, cells, wires or straps lie in the notch.
Utilization counts cells and macros over the L. The sizes below were
first derived from estimates and are now taken from the frozen netlist of
run S6 at the floorplan of run L10, after scan flip-flops replace the
plain ones.
The core keeps a margin of 1.08 um inside the die, and ``H`` is a multiple
of two rows (0.54 um). The outline is fixed at RTL freeze (section 9).

========================================================= ================
figure                                                    value
========================================================= ================
cell area after scan (L10, at the floorplan)              12,261 um^2
macro area, 12 x 351.12 + 4 x 702.24 um^2                 7,022 um^2
target starting utilization                               63%
height ``H``, nearest multiple of 0.54 um                 144.72 um
core area of the L at that height                         30,483 um^2
starting utilization, (12,261 + 7,022) / 30,483           63.3%
width ``W``                                               289.44 um
notch, ``W/2 x H/2``                                      144.72 x 72.36 um
========================================================= ================

6.2 Regions
-----------

The regions follow the data flow. The inner corner of the L, at
``(W/2, H/2)``, is the source of the broadcast. The regions are listed
below.

================================ =================================================================
region                           contents
================================ =================================================================
upper right, above the notch     tone pins, ``clk`` and ``rst_n`` on its lower edge, ``tone_writer``,
                                 the 4 tone macros along its top and right edges, ``twiddle`` and
                                 ``rotator`` at the inner corner, lanes 0 to 3 with sequence macros
                                 0 and 1
upper left                       lanes 4 to 9 with sequence macros 2 to 4 along the top edge,
                                 ``sweep`` and ``aggressor_table`` beside the profile
lower left                       lanes 10 to 14 with sequence macros 5 to 7 along the bottom edge,
                                 ``power_unit`` at the end of the result chain
left edge, between upper left    the 4 profile macros, ``report_stream``, ``apb_bridge``, and the
and lower left                   APB, ``pclk``, ``presetn``, ``irq``, report and scan pins
================================ =================================================================

6.3 Macros and pins
-------------------

Macros stand at the outer edges with their pins (all on the left side, on
M4) facing the logic that they serve, mirrored where the logic lies to
their left. The four profile macros would need 168 um in one column
against a left edge of about 145 um, so they stand in two columns of two (84 um
tall) facing a shared channel. Each sequence macro stands beside its two
lanes. The channels in front of the macro pins leave room for five hold
buffers an input. Nets that cross a row of macros are buffered in the
channels and never over a macro. Each lane is placed as one cluster to
keep its accumulate loop short.

6.4 Broadcast
-------------

The rotated tone leaves its register stage at the inner corner and passes
one more register stage placed in the middle of each region, from which it
fans out to the region's lanes. The farthest point of the L lies 204 um
(Manhattan) from the inner corner, and a stage in the middle of each
region cuts each hop to about 100 um. The
broadcast is routed on M6 and M7 as a timing-driven tree that bends around
the notch corner.

6.5 Power grid and IR budget
----------------------------

Rails on M1 and M2 follow the rows. Straps on M5 and M6 cover the logic,
straps on M7 tie them upward, and straps on M8 and M9 carry the chip grid
across the L. M8 and M9 hold no signal, so their straps are 2 um wide,
the layers' widest, in VDD and VSS pairs every 7.2 um. The supply pins
are the M9 straps.

The chip feeds the block from an array of supply bumps at a pitch of
43.2 um in both directions, VDD and VSS in a checkerboard, each bump on a
16 um pad. The block is placed so that the bump columns fall on the
centres of every sixth M9 strap pair, and the bump rows lie half a pitch
above and below the notch's upper edge. The IR analysis feeds each rail
at points on its own M9 straps under each of its pads
(``scripts/bump_sources.py`` writes them into the sign-off
configuration). The budget is derived in the following table.

================================================ ================
figure                                           value
================================================ ================
limit, per rail                                  3%
supply at the typical corner                     0.7 V
drop allowed, per rail                           21 mV
bumps over the L, per rail                       10
================================================ ================

With M8 and M9 straps every 21.6 um, the drop reached 3.7% on VDD at a
tone macro (run W3). At 7.2 um it is 1.6% (run W4). The 3% is shared with
the levels above the block, whose drops add. The share taken by the block
is stated in the Coltsfoot-CLI integration notes, section 5.

6.6 Stage budget
----------------

A register-to-register stage has about 530 ps for logic and wire at SS.
The budget is derived below for the LVT scan flip-flop (``SDFHx1``), with
the 5% OCV derate applied to the launch path and the clock paths taken as
common up to the last buffer.

=============================================================== ==========
item                                                            ps
=============================================================== ==========
clock period                                                    678.2
setup uncertainty                                               -20
setup of the capturing flip-flop at SS                          -24
available to the launch path                                    634.2
after the 5% late derate, 634.2 / 1.05                          604.0
clock-to-output of the launching flip-flop at SS                -73
logic and wire                                                  531
=============================================================== ==========

The accumulate loop (a 28-bit add with the clear multiplexer, about 365 ps
before placement) and the window-maximum loop (a 16-bit compare steering a
20-bit register) are each held to one cycle and must fit this budget
inside one placed cluster. The multipliers (16 x 12, 12 x 8, the 27 x 27
squares and 16 x 63) are split over the stages of section 2 against the
same budget. SLVT cells are kept for the paths that need them.

7. Power and area
=================

The estimates below sized the grid and the outline. The measured column
is taken from the routed layout L12 and its whole sign-off run W5. The
SRAM figures of the requirements (3 mW for each ``fakeram7_256x32`` and
5 mW for each ``fakeram_256x64`` read every cycle) are added by sign-off
to each macro's own Liberty power. That Liberty power is 1.345 pJ an edge
on the clock pin, about 4 mW for a macro clocked every cycle, so idle
macros are clock-gated.

============================================================= ===================== ==========================
figure                                                        estimate              measured
============================================================= ===================== ==========================
SRAM power, requirements' figures and Liberty clock pins      56 + about 36 mW      78.5 mW (W5)
logic and clock tree at TT                                    about 65 mW           27.0 mW (W5)
total at 0.7 V, workload                                      about 160 mW, 230 mA  105.5 mW, 151 mA (W5)
power density over the L (31,416 um^2)                        about 5.8 W/mm^2      3.4 W/mm^2 (W5)
placed cells at 15 lanes                                      about 80,000          82,708 (L12)
SLVT share of cells                                           at most 25%           17.5% synthesized (S6),
                                                                                    9.5% routed (L12)
cell area after scan, at the floorplan                        10,500 um^2           12,261 um^2 (L10)
macro area                                                    7,022 um^2            7,022 um^2 (LEF)
============================================================= ===================== ==========================

The macro timing and power views are typical-only abstracts, so every
figure that rests on them stays an estimate after measurement too.

8. Sign-off
===========

Sign-off is the installed ``signoff`` command, configured in
``signoff/coltsfoot.toml``, which includes the specification's locked
limits. Those limits hold the cell ceiling of 160,000 (twice the planned
count), the periods and uncertainties of the ``func`` and ``shift``
modes, the port budgets, drivers and loads, the IR limit, the routing
layers, the SRAM power figures and the throughput goals. The outline
joined them at RTL freeze as goals on ``die_width_um``, ``die_height_um``
and ``die_area_um2``. The machine signs off
about 110,000 synthesized cells in one level, and trial synthesis checks
that before ``LANES`` is set.

The targets are divided between sign-off and the project's own scripts as
set out below.

========================================================== ==========================================
target                                                     measured by
========================================================== ==========================================
setup and hold in both modes at SS and FF with 5% OCV      sign-off timing
port budgets, drivers, loads, skew at port registers       sign-off timing
slew, capacitance and fanout                               sign-off timing
signal routing on M1 to M7, supply up to M9                sign-off routing
static IR drop at most 3% per rail                         sign-off ir, at the workload's power
cell ceiling                                               sign-off size
throughput                                                 sign-off goals, from the bench figures
bench, coverage, mutants, equivalence, crossings           sign-off
DRC and LVS                                                sign-off
SLVT share at most 25%                                     ``scripts/count_cells.py``
utilization, outline, pin sides, macro orientation,        ``scripts/floorplan_check``, in CI
keep-outs, routing layers in the flow settings
clock gating throughout (95% of flip-flops gated)          ``scripts/count_cells.py``
16 scan chains and a shift simulation through each         ``scripts/floorplan_check.py``, ``scripts/scan_shift.py``
clock insertion delay and skew at registers and macros     ``scripts/clock_report.tcl``
no control output unknown after reset                      four-state simulation (``tb/reset_xcheck_tb.sv``)
loop report                                                ``scripts/loop_report.tcl``
IR feed points at the bumps                                ``scripts/bump_sources.py``
========================================================== ==========================================

The loop report groups the 15 accumulator loops and the sweep's 15
window-maximum loops. It must show positive setup slack at SS with OCV and
no timing exception on any of them. ``make signoff`` runs the sign-off
command and then every one of these scripts.

9. RTL freeze
=============

RTL freeze is declared at commit d97fb34, the change to ``rtl/`` that
took the tone inputs out of the tone writer's clock-gate enable after
run L8. The outline follows from the figures below at 63% starting
utilization, and is held by the sign-off goals on ``die_width_um``,
``die_height_um`` and ``die_area_um2``, which the locked limits now carry.
It does not grow. After freeze an RTL change needs a reason from a
report, a review or a failing test. The changes made since are listed
below. Synthesis still gives 72,208 cells.

=================== ============================================ ===================================
file                change                                       reason
=================== ============================================ ===================================
``power_unit.sv``,  assertions wait for the unit's first reset   assertions fired from random start
``sweep.sv``                                                     states (``runs/runs.rst``, 19)
``sequence_store``  elaboration stops at 7 and 9 lanes and       address-map check fails at 7 and 9
                    outside 6 to 15                              lanes (``runs/runs.rst``, 18)
=================== ============================================ ===================================

================================================= ======================
figure                                            value
================================================= ======================
commit                                            d97fb34
synthesized cells (run S6)                        72,208
synthesized cell area (run S6)                    11,044 um^2
cell area after scan, at the floorplan (L10)      12,261 um^2
macro area (LEF)                                  7,022 um^2
core area of the L at ``H`` = 144.72 um           30,483 um^2
starting utilization                              63.3%
outline, bounding box ``W x H``                   289.44 x 144.72 um
notch ``W/2 x H/2``                               144.72 x 72.36 um
die area of the L                                 31,416 um^2
================================================= ======================

10. Release 1.1
===============

Release 1.1 adds the EVICT interrupt class of the interface
specification, sections 2.8, 3.2, 3.6 and 4.2. Stage B of the aggressor
table raises the event in the cycle in which a replacement writes its
entry (``b_valid`` and ``b_replace``), and the register file holds it as
IRQ_STATUS bit 3, which opens the register file's clock gate, clears as
the other bits do and crosses to ``pclk`` through a fourth ``sync_bit``.
IRQ_ENABLE grows to 4 bits. No port, report beat or other field changes.

10.1 Method
-----------

Release 1.0 stays as it is. ``rtl/``, ``model/`` and ``tb/`` hold release
1.0, and the changes are patches in ``eco/`` that make applies to a copy
under ``build/eco/src`` (``make eco-source``). The copy is synthesized
with release 1.0's script (``make eco-synth``), and that netlist is the
reference for equivalence.

The ECO stage (``flow/eco_evict.tcl``, ``make eco-stage``) starts from
release 1.0's routed database. It finds each register and port by name,
takes the shared terms (clear strobe, reset terms, APB select and hold)
from the gates of bit 2, checks the cell type of every gate it reads from,
and stops where one differs. The new gates are set out below. Every cell
of the start database is locked and excluded from repair, fill and decap
cells within ``ECO_FILL_WINDOW`` (3 um) of a new cell's start point give
way to the legalizer, and only the touched nets lose their wires and are
routed again. Repair runs with release 1.0's ECO settings.

================================= ============================================ =====
function                          gates                                        cells
================================= ============================================ =====
EVICT event and its complement    NOR2, OR2 of ``b_valid`` and ``b_replace``   2
IRQ_STATUS bit 3 next state       copy of bit 2's INV(AO331), write data INV   3
IRQ_STATUS read, register_read[3] DECODE, index 3 and threshold decode,        13
                                  AO31 into the old next state
register file clock gate enable   OR3 of the old enable, the event and bit 3   2
                                  while the APB side is in reset
synchronizer                      two NOR2 as for bit 2                        2
IRQ_ENABLE bit 3                  copy of bit 2's AO32, INV                    2
``irq``                           OA21 ahead of the old NOR2                   1
PRDATA[3]                         AO31 into the old next state                 1
new flip-flops                    SDFHx1 on the neighbour's clock leaf         4
================================= ============================================ =====

Each new flip-flop takes the clock net, scan enable and chain position of
its bit 2 neighbour and enters the chain just ahead of it, so it is
behind the same clock gate, and the synchronizer stays a pair of
adjacent flops that no chain ends on.

10.2 Sign-off
-------------

``signoff/coltsfoot_eco.toml`` includes the same locked limits and holds a
``[frozen]`` table whose start is release 1.0's routed DEF. It keeps ports,
pins, pin order, outline, placement and the clock tree. The four new
flip-flops are its only exceptions, since they are new sinks on the tree.
Its goals bound ``cells_added``, ``cells_removed``, ``cells_moved`` and
``nets_rerouted``. ``scripts/eco_bounds.py`` derives them before the run
from the patch's gate count, which is the difference between the two
synthesized netlists.


11. Release 1.2, the 1,536 MHz grade
====================================

Release 1.2 is a second grade of the block for modems that want a shorter
search. It runs ``clk`` at 1,536 MHz (651.042 ps, 50 times the 30.72 MHz
modem rate) and has release 1.1's function, EVICT included. Ports,
outline, notch, pin sides and order, macro placement, power grid, clock
names, modes and scan plan are release 1.0's, so its abstract is release
1.0's file and a modem top can take either grade. ``pclk`` stays at
122.88 MHz, so one ``pclk`` period is 12.5 ``clk`` periods instead of 12.
The cycle counts of section 4 do not change: an occasion of 4 comb offsets
keeps the allowance of 118,800 cycles, 77.3 us at 1,536 MHz against
80.6 us, and the bench's 28,862 cycles a comb offset take 18.8 us.

11.1 Budgets
------------

With 20 ps of uncertainty, 24 ps of setup and 5% OCV a launch has
(651.0 - 44) / 1.05 = 578 ps, and after the 73 ps clock-to-output of the
LVT scan flip-flop about 505 ps remain for logic and wire, 26 ps less
than at 1,474.56 MHz. The port budgets of the interface are absolute, so
the shares inside the block shrink and are counted as the stage budget
is: a tone input has (651 - 270 - 20 - 24) / 1.05 = 321 ps to its first
register, ``report_tready`` (340 ps outside) has 254 ps and is the
tightest port path, and a report output has 291 / 1.05 - 73 = 204 ps from
its last register to the pin. Each of these ports is registered beside
its pins, as in release 1.0.

The SLVT share may rise to the cap of 25%. The order of the levers is the
synthesis target and SLVT assignment (the accumulate and window-maximum
loops first, then the worst cones after placement), lane clusters and
register placement, the clock tree, and the RTL last. The loops stay one
cycle with no exception.

11.2 Method
-----------

The grade is built from its own synthesis of release 1.1's patched copy
(section 10.1) by release 1.0's scripts. ``make GRADE=1536 TARGET``, or
``make g1536-TARGET``, runs any target of the Makefile on the grade:
``flow/config.mk`` then reads ``flow/config_1536.mk`` after its own
settings, and that file holds only what differs.

================================ ==============================================
setting                          1,536 MHz grade
================================ ==============================================
design description               ``design_1536.json``: the patched copy, the
                                 clock at 0.651042 ns, release 1.1's bench runs
                                 with ``+period_ns=0.651042``
functional constraints           ``constraints/func_1536.sdc``: sets the period
                                 and reads ``constraints/func.sdc``
layout constraints               ``constraints/flow_1536.sdc``: release 1.0's
                                 layout file on the grade's functional file,
                                 with ``scan_en`` into ``pclk`` bounded to one
                                 ``clk`` period
pins                             placed from ``views/coltsfoot.lef``
                                 (``PIN_SOURCE``)
folders                          ``build/g1536/synth``, ``build/g1536/pnr``
sign-off                         ``signoff/coltsfoot_1536.toml``
views committed                  ``views/release_1_2``, Liberty only
================================ ==============================================

Synthesis reads the grade's functional file, so the clock it meets is
651.042 ps. The shared ``constraints/func.sdc`` sets release 1.0's period
only where no grade file has set one, and ``constraints/flow.sdc`` reads
the functional file that a grade names; release 1.0's netlist and routed
database came out the same byte for byte after both changes.

In the layout constraints ``scan_en`` is timed on ``clk`` only so that its
buffer tree is built and timed; sign-off holds it low in ``func`` and
times it at the 10 ns shift clocks. With 12.5 ``clk`` periods a ``pclk``
period the timer paired a ``clk`` launch with the ``pclk`` edge half a
period later, so ``scan_en`` into the ``pclk`` flip-flops and the bridge's
clock gate had 325 ps, and repair spent SLVT on paths that sign-off never
times. ``constraints/flow_1536.sdc`` gives those paths the one ``clk``
period that they have in release 1.0, where ``pclk`` is 12 ``clk``
periods exactly.

The pin placer orders the left edge by the netlist's connections, so the
grade's netlist gave another order. ``flow/pins.tcl`` therefore places each
port on the layer and at the shape that release 1.0's committed abstract
gives it when ``PIN_SOURCE`` names that file, and stops on a port that
the file lacks.

11.3 Checks
-----------

``signoff/coltsfoot_1536.toml`` includes the grade's locked limits, which
differ from release 1.0's only in the ``clk`` period and in the SRAM power
figures, scaled to 1,536 MHz (3.125 mW and 5.21 mW a macro). Its design,
bench and synthesis are the grade's. Its ``rebuilt`` checks compare the
grade's abstract with release 1.0's committed file, and its Liberty with
``views/release_1_2``. The project's own checks run on the grade's layout
with ``make g1536-own-checks``; the port report (``make port-report``)
gives the worst setup slack of each ``clk`` port group at SS with the
delay spent inside the block, and fails below ``PORT_MARGIN``.

12. Release 1.3, spare cells and REVISION
=========================================

Release 1.3 prepares the 1,536 MHz grade for changes in metal only, so
that a fix found after tape-out can reuse the base masks. It is release
1.2 with two additions: a pool of spare cells over the standard-cell area
and the read-only REVISION register of the interface specification
(section 3.7), whose metal field is driven by tie cells. In releases 1.0
to 1.2 an access to 0x0020 completes with PSLVERR, which marks a part
without the register. Ports, function otherwise, clocks, modes, limits
and period are release 1.2's, and the abstract stays release 1.0's file.

12.1 Method
-----------

Release 1.3 is an ECO on release 1.2's routed layout G3, as release 1.1
was on release 1.0's. ``eco/revision_rtl.patch`` (the RTL) and
``eco/revision_tb.patch`` (the testbench) are applied by
``make spares-source`` to a copy of release 1.2's source, which is release
1.1's patched copy. ``make spares-stage`` then edits G3 in
``build/spares/pnr`` with every start cell locked:

============================ ==================================================
step                         action
============================ ==================================================
REVISION decode              the held address compared with 0x0020 (three
                             AND5, one AND4), and the read term with the held
                             ``write``
override                     an OR2 on the capture registers' bits 8, 9 and 12,
                             an AO21 on bits 0 to 3 whose other input is the
                             bit's tie-low cell, and an AND2 mask on the error
                             term; no cell of G3 is removed
metal tie cells              one TIELO for each of bits 0 to 3, with an unused
                             TIEHI beside the gate that takes the bit
spare groups                 planned on tiles, packed into fill, tied
nets                         the new and changed nets routed with every other
                             net held, and spliced into the patched DEF
============================ ==================================================

The capture registers sit behind the response's clock gate, so the
override needs no enable term. The response bits reach them late, so the
field gates are SLVT and start at the bit's driver, where they drive the
long wire to the register.

A spare group holds 20 cells: 2 ``DFFHQNx1``, 3 ``NAND2x1``, 3 ``NOR2x1``,
2 ``AOI21x1``, 2 ``OAI21x1``, 2 ``AO22x1``, 1 ``XOR2xp5``, 2 ``INVx1``,
2 ``BUFx2`` and 1 ``TIELOx1``. ``XOR2x1`` has its inputs on M2 and the
flip-flop has M2 of its own, so the former is left out and the latter is
placed only under free M2. Every input, the flip-flops' clock pins
included, is tied to the group's tie cell, every output is open, and every
spare is ``dont_touch``. The flip-flops have no scan pins, so no spare is
on a chain, and no spare is on a clock net.

Groups are planned on tiles of at most 20 um a side over the core (15 by
8 tiles of 19.15 by 17.82 um). Each tile that holds rows gets a group at
the centre of its row area, and a group is dropped again where the others
already reach every row site within 18 um. One more group goes into each
macro channel, found by query as the gap between two macros that face each
other closer than 20 um with no macro between them. The packer then puts a
group's cells, a site apart, into the fill runs nearest to its point
under which one M2 track inside the row is free and at most one of the
row's tracks is taken, so that every pin has a way in with the start
wiring held. A point in full rows so moves to the nearest gap, and where
the moved groups leave a row site more than 19 um from every group a
further group is placed there.

The router would otherwise move neighbouring nets and clock trunks at
every site. In a scratch copy of the patched DEF (``flow/hold_wires.tcl``)
every routed net that is not new or changed becomes special wiring with
its own shapes, a second router routes the new and changed nets around it
(``flow/route_held.tcl``; tools/README.rst names it), and
``scripts/def_splice.py`` takes their wiring back into the patched DEF.
The design's router then clears the few spacings on which the two
routers' rule decks differ, and writes the files.

12.2 Metal-only changes
-----------------------

A later change uses the pool in metal only. It keeps every base layer:
the same cells in the same places, fill included. It reconnects spares
and tie cells with new wiring on the metal layers, and is signed off with
a ``[frozen]`` table whose ``keep`` holds ``base_layers`` besides the
ports, pins, pin order, outline, placement and clock tree. A spare
flip-flop that a change uses joins a leaf of the same clock and of the
same clock gate as the logic that it joins, never merely the nearest
leaf, because ``pclk`` and gated ``clk`` leaves lie side by side at the
left edge. The pool check gives each group's distance to the nearest
leaf of each clock. A change that uses a gate ties its unused inputs to
the group's tie net as before. The change sets METAL by moving a bit's
net from its tie-low cell to the tie-high cell beside it, and raises the
bench's expected REVISION value with it.

12.3 Checks
-----------

``signoff/coltsfoot_spares.toml`` includes the grade's locked limits and
``signoff/coltsfoot_spares.goals.toml``, which ``make spares-bounds``
writes from the patch's gate count and the pool's plan. The gate count is
the growth of the register file synthesized alone before and after the
patch, since a whole-block synthesis moves by more than the patch. The
ECO may add 2 cells and reroute 4 nets a gate, plus the planned groups of
20 cells with one tie net each, and removes and moves no cell.

The project's own pool check (``make spare-pool-check``,
``scripts/spare_pool_check.py``) reads the routed DEF and the plan. It
reports each group's position and composition, every standard cell's
distance to its nearest group, each group's distance to the nearest leaf
of ``clk`` and ``pclk``, and every spare's tied inputs and open outputs.
It fails on a planned group without its cells, a spare outside the plan,
a connected output, an input off its group's tie net, a scan flip-flop or
a clock net among the spares, and a standard cell farther than 20 um
(Manhattan, centre to group centre) from every group.

The metal-only trial (``make spares-trial``) moves METAL bit 0 to its
tie-high cell on a copy of the routed layout in ``build/trial`` and runs
``frozen`` with ``base_layers`` kept, ``routing``, ``drc`` and ``lvs`` of
``signoff/coltsfoot_trial.toml``. It is not a release.

13. Release 1.3.1, eviction flag in metal
=========================================

Release 1.3.1 is metal revision 1 of base release 1.3. It adds EVICTED,
bit 60 of the summary beat (interface specification, section 1.3), and
sets METAL to 1, so that REVISION reads 0x0000_1301 (interface
specification, section 3.7). The change is made by the rules of section
12.2: every base layer, cell and place is release 1.3's, six spare cells
of the pool and METAL bit 0's tie-high cell are reconnected, and the new
wiring lies on M1 to M7. Ports, function otherwise, clocks, modes, limits,
period and abstract are release 1.3's.

13.1 Flag and clock gate
------------------------

The register file holds the flag. Every replacement (case 3 of the
interface specification, section 2.8; ``b_valid`` and ``b_replace`` of
stage B of the aggressor table) sets it, the core reset clears it, and
``occasion_done`` clears it in the cycle after the summary beat is written
into the report buffer, a replacement in that cycle winning. The next
occasion starts only after ``occasion_done``, so none of its hits reaches
the table before the clear. An RTL assertion, on in every bench run,
checks that no replacement falls in the write cycle or the clearing cycle.

The flag sits behind the register file's clock gate
(``registers.registers_gate``), whose enable holds the replacement,
``occasion_done`` and the reset, so the gate is open at every set, clear
and reset of the flag. The RTL patch uses the same gate, so that
equivalence compares like with like, and a second RTL assertion, on in
every bench run, checks that the gate is open whenever the flag's set,
clear or reset term is true. The metal stage's query evaluates the
gate's enable in release 1.3's netlist and stops unless it is 1 at each
of the three.

The sweep takes the flag into bit 60 of the summary beat, so the bit is
sampled when the summary beat is written into the report buffer, as
FRAMING is. Hit beats drive bit 60 as ENTRY bit 2, so the bit's
write-data driver and its 32 storage flip-flops exist in release 1.3's
layout.

13.2 Method
-----------

``eco/metal1_rtl.patch``, ``eco/metal1_model.patch`` and
``eco/metal1_tb.patch`` are applied by ``make metal1-source`` to a copy of
release 1.3's patched source. ``make metal1-synth`` synthesizes the copy
at 651.042 ps as the reference of the equivalence checks; the layout is
never built from that netlist.

``scripts/metal1_find.py`` finds every cell and net by query on release
1.3's routed netlist and DEF and stops on a mismatch: the driver or the
storage of bit 60 missing, a spare already connected, a leaf that does not
come from the register file's gate. ``flow/metal1_stage.tcl`` (``make
metal1-stage``) checks each item again on a copy of P9 and reconnects as
follows.

============================ ==================================================
step                         action
============================ ==================================================
flag flip-flop               the ``DFFHQNx1`` of spare group 30, on the leaf of
                             the register file's gate nearest to it, which
                             reaches the gate through the tree's buffers and
                             inverters only
next state                   an OAI21 of the flip-flop's QN, ``occasion_done``
                             and the inverted replacement gives replacement
                             OR (flag AND NOT ``occasion_done``)
reset and scan multiplexer   a NOR2 of the core reset and ``scan_en`` gives
                             the hold term, and an AO22 feeds D with the next
                             state AND the hold term OR the chain's old end
                             AND ``scan_en``
flag output                  an INV on QN gives the flag at its true polarity
join at bit 60               the write-data driver of bit 60 drives only the
                             AO22 of spare group 05, the group nearest the
                             centre of the write data's loads, which drives
                             the old bit 60 net with the old data OR
                             (summary select AND flag)
scan                         chain 1, the nearest chain that ends on a ``clk``
                             flip-flop (none that ends under the register
                             file's gate lies within 40 um), ends on the flag:
                             the scan multiplexer takes the chain's old end,
                             and the chain's ``scan_out`` gate takes the flag
                             through the INV, so ``scan_out[1]`` keeps its
                             polarity and chain 1 grows to 1,045 flip-flops
METAL bit 0                  its net moves from its tie-low cell to the
                             tie-high cell beside it, and the tie-low cell is
                             left open
nets                         every net whose set of pins changed (17) loses its
                             wiring and is routed with every other net held,
                             as in section 12.1, and spliced into the patched
                             DEF
============================ ==================================================

``make metal1-timing`` times the new paths in both modes, the shift hold
at FF on the new scan input and the leaf's other sinks before the
sign-off run.

13.3 Checks
-----------

``signoff/coltsfoot_metal1.toml`` includes the grade's locked limits and
``signoff/coltsfoot_metal1.goals.toml``, which ``make metal1-bounds``
writes: no cell added, removed, moved or resized, and the rerouted nets
bounded by every net whose set of pins changes, removed connections
included. Its ``[frozen]`` start is release 1.3's routed DEF, and its
``keep`` holds ``base_layers``, ports, pins, pin order, outline, placement
and the clock tree, with the flag flip-flop as the one exception, since it
is a new sink on the tree. Sign-off counts METAL bit 0's tie swap as one
cell added and one removed (README, open items).

The project's own checks on the layout add the wire comparison with P9
(``make metal1-wires``: every start net keeps its wiring), the pool check
against release 1.3's layout with the used spares named (``make
metal1-pool-check``), the bench on the metal netlist (``make
metal1-gate-bench``), equivalence of the metal netlist with the patched
RTL, the spare flip-flop named as the RTL register (``make
metal1-equiv``), and the GDS layers that differ from release 1.3's
(``make metal1-masks``).
