..
   ----------------------------------------------------------------------
   integration.rst  Notes for placing the block in the modem top
   ----------------------------------------------------------------------

====================================
Coltsfoot-CLI integration notes
====================================

1. Block
========

Coltsfoot-CLI is delivered as one flat ASAP7 hard macro, ``coltsfoot``, of
which the modem top carries one instance. It holds 15 lanes and 16 SRAM
macros in about 83,000 placed cells. Its outline is an L, a 2:1 rectangle
whose lower-right quarter is left free for the receive FFT. The ports,
registers and behaviour are given in the Coltsfoot-CLI interface
specification, and the structure in the Coltsfoot-CLI specification.

The top provides the two clocks, both resets, the test controls held at
their functional values, the supply bumps over the block, a technology LEF
that declares the OVERLAP layer (section 2) and the layouts of the two
SRAM masters (section 9). In return it gets the views of section 9.

The figures below are taken from the routed layout L13, the layout of
release 1.0, and from the whole sign-off run W6 on it. Each table names
its run, and the same commands renew every figure for a new layout.

2. Outline and notch
====================

The block's origin is the lower-left corner of its bounding box, and it is
placed unrotated (orientation N). The corners of the L and of the notch are
given below, in um from the origin.

========================================= ======================================
shape                                     lower-left to upper-right corner
========================================= ======================================
bounding box, 289.44 x 144.72             (0, 0) to (289.44, 144.72)
L, lower-left part                        (0, 0) to (144.72, 72.36)
L, upper part                             (0, 72.36) to (289.44, 144.72)
notch, free for the receive FFT           (144.72, 0) to (289.44, 72.36)
inner corner of the L                     (144.72, 72.36)
========================================= ======================================

The L covers 31,415.82 um^2 of the 41,887.76 um^2 bounding box. No cell,
wire, strap or pin shape of the block lies in the notch, on any layer.

A LEF macro has a rectangular SIZE, so the abstract gives the L as OVERLAP
obstructions, which a placer reads as the macro's real outline, and keeps
every other obstruction and pin inside them. The lines that do this are
quoted below from the abstract of layout L13.

.. code-block:: text

   MACRO coltsfoot
     FOREIGN coltsfoot 0 0 ;
     CLASS BLOCK ;
     SIZE 289.44 BY 144.72 ;
     ...
     OBS
       LAYER OVERLAP ;
         RECT 0 0 144.72 72.36 ;
         RECT 0 72.36 289.44 144.72 ;
       ...
       LAYER M1 ;
         RECT 0 0 144.72 72.36 ;
         RECT 0 72.36 289.44 144.72 ;

Layers M2, M3 and M6 to M9, the wells, the implants and Active and Gate
carry the same two rectangles. On M4 and M5 the rectangles leave a
corridor to each signal pin, described in section 3.

The kit's technology LEF holds the OVERLAP layer only as a comment. The
top's technology LEF must declare it (``LAYER OVERLAP``, ``TYPE
OVERLAP``), or the reader drops the outline with a warning and a placer
takes the whole bounding box as blocked. In a trial top in OpenROAD with
the L12 views, the detailed placer kept buffers in the notch with the
OVERLAP layer declared and moved them out of the bounding box without it.
Its ``check_placement`` still reported a padding fault (DPL-0011) against
the block for the buffers in the notch, although none of them touches the L.

3. Pins
=======

Signal pins are 0.024 um wide. Those on the left edge are M4 shapes 0.084
um deep that touch the edge. Those on the notch's upper edge are M5
shapes 0.384 um long that stand 0.08 um above the edge, beyond M5's
wide-metal spacing to the notch. The pins are listed below by interface,
as read from the routed DEF of layout L13 by ``scripts/pin_table.py``.
Positions are pin centres along the edge, x on the notch's upper edge and
y on the left edge, in um from the origin.

================= ====================== ==== ================ ===== ==================
interface         port                   pins edge             layer position, um
================= ====================== ==== ================ ===== ==================
clocks and resets ``clk``                1    notch upper edge M5    152.700
clocks and resets ``pclk``               1    left edge        M4    116.940
clocks and resets ``presetn``            1    left edge        M4    120.396
clocks and resets ``rst_n``              1    notch upper edge M5    156.300
tone stream       ``tone_tdata[31:0]``   32   notch upper edge M5    170.604 to 281.436
tone stream       ``tone_tlast``         1    notch upper edge M5    163.452
tone stream       ``tone_tready``        1    notch upper edge M5    167.004
tone stream       ``tone_tvalid``        1    notch upper edge M5    159.852
report stream     ``report_tdata[63:0]`` 64   left edge        M4    10.476 to 28.524
report stream     ``report_tlast``       1    left edge        M4    27.660
report stream     ``report_tready``      1    left edge        M4    28.716
report stream     ``report_tvalid``      1    left edge        M4    29.292
APB and interrupt ``irq``                1    left edge        M4    117.132
APB and interrupt ``paddr[15:0]``        16   left edge        M4    115.404 to 116.844
APB and interrupt ``penable``            1    left edge        M4    117.036
APB and interrupt ``prdata[31:0]``       32   left edge        M4    117.228 to 120.204
APB and interrupt ``pready``             1    left edge        M4    120.300
APB and interrupt ``psel``               1    left edge        M4    120.492
APB and interrupt ``pslverr``            1    left edge        M4    120.588
APB and interrupt ``pwdata[31:0]``       32   left edge        M4    120.684 to 142.668
APB and interrupt ``pwrite``             1    left edge        M4    122.220
scan and test     ``scan_en``            1    left edge        M4    29.196
scan and test     ``scan_in[15:0]``      16   left edge        M4    2.028 to 29.004
scan and test     ``scan_out[15:0]``     16   left edge        M4    24.396 to 27.852
scan and test     ``test_mode``          1    left edge        M4    29.100
================= ====================== ==== ================ ===== ==================

The bus pins interleave where their ranges overlap. The abstract keeps each
signal pin, and a corridor from it to the edge, clear of obstructions on
the pin's layer by 0.072 um, M4's and M5's wide-metal spacing. For a tone
pin that corridor crosses the 0.08 um between the notch and the pin, where
the block has no M5 shape. The top's wire enters it from the notch and
ends on the pin. In the trial top, wires from buffers in the notch to ``clk``,
``rst_n``, ``tone_tdata[0]`` and ``tone_tdata[31]`` and from buffers on
the left to ``paddr[0]`` and ``report_tdata[0]`` were routed with no
violation. Without the corridors the router found no access point on
``clk``.

4. Clocks and port budgets
==========================

Both clocks come from the top and are asynchronous to each other. Neither
is divided inside the block. The clocks of the two modes are listed below.

========== ============= ============ ============ ==============================
clock      mode          frequency    period       uncertainty, setup and hold
========== ============= ============ ============ ==============================
``clk``    ``func``      1474.56 MHz  678.168 ps   20 ps, 8 ps
``pclk``   ``func``      122.88 MHz   8.138 ns     20 ps, 8 ps
both       ``shift``     100 MHz      10 ns        20 ps, 8 ps
========== ============= ============ ============ ==============================

Cell and net delays carry a derate of 0.95 early and 1.05 late, and the SRAM
macros' own delays 0.90 and 1.10. The block was signed off with each clock
pin driven by a ``BUFx8_ASAP7_75t_L``, every other input by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF. A weaker driver or
a larger load takes its extra delay out of the top's share below.

Port delays are counted from the clock edge at the block register whose
insertion delay lies nearest the mean of the clock's registers. The
maximum is what the top may spend outside the block, and a minimum of 0
means the top must hold data until that edge has passed. The budgets of
both modes are listed below.

========================================================= ==== ======== ========= ===========================
ports                                                     dir  clock    mode      delay, max and min
========================================================= ==== ======== ========= ===========================
``tone_tdata``, ``tone_tvalid``, ``tone_tlast``           in   ``clk``  ``func``  270 ps, 0
``tone_tready``                                           out  ``clk``  ``func``  270 ps, 0
``report_tready``                                         in   ``clk``  ``func``  340 ps, 0
``report_tdata``, ``report_tvalid``, ``report_tlast``     out  ``clk``  ``func``  340 ps, 0
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``  in   ``pclk`` ``func``  3.6 ns, 0
``prdata``, ``pready``, ``pslverr``, ``irq``              out  ``pclk`` ``func``  3.6 ns, 0
``scan_out``                                              out  ``clk``  ``func``  0, 0 (held low)
``rst_n``                                                 in   ``clk``  ``func``  assertion within 4 periods
                                                                                  (2.713 ns), no hold check
``presetn``                                               in   ``pclk`` ``func``  assertion within 8.138 ns,
                                                                                  no hold check
``scan_en``, ``scan_in``, ``test_mode``                   in   none     ``func``  held at 0
tone, report and scan ports                               both ``clk``  ``shift`` 5 ns, 0
APB ports and ``irq``                                     both ``pclk`` ``shift`` 5 ns, 0
``test_mode``, ``rst_n``, ``presetn``                     in   none     ``shift`` held at 1
========================================================= ==== ======== ========= ===========================

In the ``shift`` mode ``scan_en`` is timed as a ``clk`` input against its
5 ns budget, so its buffer tree to every scan flip-flop and clock gate is
checked (section 7). The budgets come from the Coltsfoot-CLI specification
and do not change with the layout.

The top balances its own tree against the block's insertion delay. The
figures below were read from the routed layout L13 by ``make
clock-report``. They are late arrivals of the rising edge at the clock
pins, with the 1.05 late derate and the clock pins driven as above, in ps.

====== ====== ================== ======== ======= ======= =======
corner clock  sinks              count    min     mean    max
====== ====== ================== ======== ======= ======= =======
SS     clk    registers          16,614   280.8   296.3   312.6
SS     clk    SRAM macros        16       312.8   356.7   372.9
SS     pclk   registers          85       123.0   126.7   128.0
FF     clk    registers          16,614   158.6   170.3   180.1
FF     clk    SRAM macros        16       178.0   203.2   212.5
FF     pclk   registers          85       68.5    70.9    75.7
====== ====== ================== ======== ======= ======= =======

The ECO stage trims the ``clk`` tree on the routed arrivals. Each leaf
buffer whose registers all arrive more than 32 ps before the latest
register is delayed by one buffer, so the registers of layout L13 lie
within 31.7 ps of each other at SS and 21.5 ps at FF.

The FFT's registers that face the tone stream must be clocked close to the
block's mean ``clk`` arrival at its registers, 296.3 ps at SS and 170.3 ps
at FF. Skew between the two trees comes out of the 270 ps budget.

The Liberty views give the same trees as clock tree paths, from the clock
pin without a driving cell. Their values at an input transition of 20 ps
(rising edge, make views on layout L13) and the models' minimum periods
are listed below, in ps.

====== ====== ==================== ==================== ================
corner clock  min_clock_tree_path  max_clock_tree_path  minimum_period
====== ====== ==================== ==================== ================
SS     clk    241.8                348.5                667.7
SS     pclk   105.4                118.3                652.9
FF     clk    141.6                200.4                386.0
FF     pclk   61.2                 71.5                 334.8
====== ====== ==================== ==================== ================

The maximum tree path of ``clk`` is set by an SRAM clock pin at both
corners. The latest SRAM clock pin is 60 ps later than the latest register
at SS and 32 ps later at FF (table above), so the top must not balance its
tree to that figure.

5. Supply and IR drop
=====================

The supply pins ``VDD`` and ``VSS`` are 2 um straps on M9, which run across
the L and continue the chip grid. They stand in VDD and VSS pairs every
7.2 um. Over the left half they run from y = 1.071 um to 144.08 um, and
over the right half from 73.36 um, above the notch, to 144.08 um. The
straps of layout L13 are listed below.

======= ===== ====== ========= ================ ========
net     layer straps width, um centres x, um    step, um
======= ===== ====== ========= ================ ========
``VDD`` M9    40     2         6.280 to 287.080 7.2
``VSS`` M9    40     2         2.680 to 283.480 7.2
======= ===== ====== ========= ================ ========

The block assumes the chip's supply bumps on a 43.2 um square array, VDD
and VSS in a checkerboard, each on a 16 um pad. The top must place the
block so that the bump columns fall on the centres of every sixth M9 strap
pair and the bump rows lie half a pitch above and below the notch's upper
edge, as the Coltsfoot-CLI specification, section 6.5, gives them. The
bumps over the L then stand at the positions below, in um from the
block's origin, as ``scripts/bump_sources.py`` places them on layout L13.

========== ======================================= =======================================
row, y     VDD bumps, x                            VSS bumps, x
========== ======================================= =======================================
7.56       26.08, 112.48                           69.28
50.76      69.28                                   26.08, 112.48
93.96      26.08, 112.48, 198.88, 285.28           69.28, 155.68, 242.08
137.16     69.28, 155.68, 242.08                   26.08, 112.48, 198.88, 285.28
========== ======================================= =======================================

Columns therefore lie at x = 26.08 + 43.2 k and rows at y = 7.56 + 43.2 j,
with VDD where k + j is even. Each rail has 10 bumps over the L. The
block's sign-off feeds each rail at points on its own M9 straps under each
of its pads, and measures the static drop from there to the cells against
the full 3% (21 mV at the typical corner's 0.7 V). The requirements share
that limit between the levels of the hierarchy, whose drops add. The
block's share and its power are listed below.

================================================ ============ ===========
figure                                           value        source
================================================ ============ ===========
limit for both levels together, per rail         3%           requirement
block's drop, bumps to cells, worst rail         1.59%        run W6
drop on VDD                                      1.56%        run W6
drop on VSS                                      1.59%        run W6
left to the levels above, per rail               1.41%        run W6
block power at TT, workload                      105.61 mW    run W6
of which SRAM macros                             78.50 mW     run W6
of which clock                                   4.76 mW      run W6
of which leakage                                 2.25 mW      run W6
================================================ ============ ===========

The package and bumps must hold their own drop within what is left. The
power is that of the bench's sustained workload.

6. Reset sequencing
===================

Both resets are active low and may be asserted and released
asynchronously. Each is released inside the block through its own reset
synchronizer, so the top needs none. Both clocks must run while either
reset is asserted, and each reset must be held for at least 8 ``pclk``
cycles (65.1 ns), the length given in the Coltsfoot-CLI interface
specification, section 4.1, which also states what each reset alone does.
The two resets may be released in either order. Until the ``pclk`` side
has seen ``rst_n`` released, every access to a register in the ``clk``
domain ends with PSLVERR, so software can poll the ID register until it
reads without error. An APB access may start in the first ``pclk`` cycle
after ``presetn`` is released. Software then writes the sequences and
thresholds and sets ENABLE. ``tone_tready`` stays low until then, and the
first report beat is the RESET summary beat.

In functional operation ``test_mode`` and ``scan_en`` must be held at 0 and
``scan_in`` low, as the functional constraints assume. During scan shift
the tester holds both resets released.

7. Scan
=======

The block carries 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted with ``scan_en`` high on both clocks at 100 MHz
in the ``shift`` mode. ``test_mode`` is high in every test mode. It makes
the reset synchronizers pass the reset pins through, so the reset pins
control the registers directly during test, and while it is low it holds
``scan_out`` at 0. Every clock gate is open while ``scan_en`` is high.
Chains that pass from one clock to the other hold a lockup latch there.
Chain 0 holds 1,043 flip-flops and one lockup latch, and chains 1 to 15
hold 1,043 or 1,044 flip-flops each (layout L13). Every flip-flop's scan
output is inverted, so a chain of odd length inverts the pattern.

Each ``scan_out`` pin is driven through an AND gate with ``test_mode``,
which stands still in every test mode, so ``scan_en`` has no path to an
output port. The ``scan_en`` tree reaches 16,692 scan flip-flops and 790
clock gates. The layout's constraints time it as a ``clk`` input at the
core clock, and sign-off times it in the ``shift`` mode against its 5 ns
budget. Its figures in the ``shift`` mode are listed below, as ``make
scan-enable-report`` read them from layout L13, in ps.

====== ========================= ================= =================
corner delay from the port       setup slack       hold slack
====== ========================= ================= =================
SS     124 to 399                +4,413            +36.6
FF     66 to 229                 +4,662            +20.9
====== ========================= ================= =================

8. Routing over the block
=========================

Layers M1 to M9 over the L belong to the block, and the abstract obstructs
them there. M1 to M7 carry its signals and M8 and M9 its supply straps,
which continue the chip grid, so the top's M8 and M9 straps outside the
block must fall on the same 7.2 um pairs. The top routes nothing over the
L on these layers and reaches the supply only through the V9 cuts under
its bump pads, which the abstract leaves free together with the Pad layer.
The notch holds nothing of the block on any layer and is free for the FFT
and the top's routing.

9. Views
========

The views are built by ``make views`` from the routed database and the
DEF, SPEF, netlist and GDS written beside it. Each router session of the
build loads one corner and one set of constraints. Two builds give files
that are equal byte for byte. The LEF and both Liberty files are committed
in ``views/`` (``make views-commit`` renews them), and sign-off compares
them with a fresh build. The others are rebuilt in ``build/pnr/views/``.
Every file opens with a comment that names its generator, and none holds a
path of the machine that built it. The views are listed below.

======================= ================================================================
file                    contents
======================= ================================================================
``coltsfoot.lef``       abstract, the L as OVERLAP obstructions, M1 to M9 and the
                        base layers obstructed over the L, pin corridors on M4 and
                        M5, supply pins on M9, nothing in the notch
``coltsfoot_ss.lib``    timing model at SS (0.63 V, 100 C), ``func`` mode
``coltsfoot_ff.lib``    timing model at FF (0.77 V, 0 C), ``func`` mode
``coltsfoot.v``         signed-off routed netlist, scan chains stitched
``coltsfoot.spef``      parasitics of the routed layout, for SS and FF
``coltsfoot_func.sdc``  ``func`` constraints as the timer wrote them on the layout
``coltsfoot_shift.sdc`` ``shift`` constraints as the timer wrote them on the layout
``coltsfoot.gds``       layout with the SRAM macros as black boxes
======================= ================================================================

The timing models are written from the functional constraints without
their driving cells, which the model would otherwise count into every
arc. The top times the ``shift`` mode flat, from the netlist, the SPEF and
``coltsfoot_shift.sdc``. The layout flow extracts one set of parasitics,
which serves both corners.

The GDS holds the standard cells' layouts and nothing outside the L. Each
SRAM macro is a cell of its master's name that holds only its outline on
layer 100/0 (the kit's boundary layer), and the top merges the masters'
layouts into these cells by name. The kit provides LEF and Liberty for the
two masters but no GDS, so their layouts come with the memories. The black
boxes are listed below (layout L13).

==================== ========= ================
master               instances size, um
==================== ========= ================
``fakeram7_256x32``  12        8.36 x 42.0
``fakeram_256x64``   4         16.72 x 42.0
==================== ========= ================

10. Estimates
=============

The figures below rest on estimates, and the top should keep margin on
them.

- The SRAM macros have typical timing views only. Sign-off derates their
  delays by 10% instead of 5%. In the Liberty views the maximum clock tree
  path of ``clk`` is set by an SRAM clock pin at SS and at FF, and each
  file lists it in its header. No port arc passes through an SRAM (make
  views on layout L13), and the SRAM insertion delays of section 4 rest on
  the same views.
- The SRAM power is the estimate of a macro read every cycle, 3.0 mW for
  each ``fakeram7_256x32`` and 5.0 mW for each ``fakeram_256x64``. The
  block power of section 5, its SRAM share and so the IR drop rest on it
  (run W6).
- The power comes from a simulation without cell delays, which leaves
  glitch power out (run W6).
- The IR drop is static, with ideal supplies at the bumps of section 5
  (run W6).
- One set of RC rules serves both corners, so the FF views and figures use
  the same wire parasitics as the SS ones (layout L13).
- The timing models leave out exceptions written with ``-through`` or
  ``-to``. In the functional constraints these are the bounds of the
  crossings between the clocks. Of the ports, only the APB inputs reach an
  endpoint that such an exception names, and they are launched on
  ``pclk``, which those exceptions do not cover, so no port arc changes
  (make views on layout L13).

11. Release 1.1
===============

Release 1.1 adds the EVICT interrupt. A hit that replaces a valid entry of
the aggressor table sets bit 3 of IRQ_STATUS, and bit 3 of IRQ_ENABLE lets
it drive ``irq``, as the Coltsfoot-CLI interface specification gives in
sections 3.2 and 3.6. Both bits reset to 0, so ``irq`` behaves as in
release 1.0 until software sets the new enable bit. No port, register
address, clock or budget of section 4 changes.

The change is a functional ECO on the routed database of layout L13, which
adds the EVICT status flip-flop, its synchronizer, the enable bit and their
logic (30 placed cells) and routes them in place. The result is layout E1.
Its views were built by ``make eco-views``, which runs the build of section
9 on layout E1, in run V11. A second build gave the same files byte for
byte.

The abstract of run V11 equals that of layout L13 byte for byte, header
included. The outline and notch of section 2, the pins and corridors of
section 3, the M9 supply straps of section 5 and the obstructions of
section 8 are therefore unchanged, and so is the pin table.

The timing models change on the APB side only. The arcs whose largest
change anywhere in their tables exceeds both 1% and 0.5 ps at either
corner are listed below, with ``irq`` and the other outputs for
comparison, as run V11 less layout L13, in ps. Each figure is the signed
change at the table point where the change is largest. Arcs of ``clk``
and of its ports move by 0.2 ps at most.

=============================== ===================== ======= =======
port                            arc                   SS      FF
=============================== ===================== ======= =======
``pwdata[3]``                   hold                  +17.7   +8.3
``pwdata[3]``                   setup                 +7.4    +4.6
``pwdata``, other bits          hold                  +6.8    +3.1
``pwdata``, other bits          setup                 -7.6    -3.5
``pwrite``                      hold                  +5.7    +2.5
``pwrite``                      setup                 +6.6    +3.8
``psel``                        hold                  -11.0   -3.7
``paddr``                       hold                  -2.2    -0.9
``penable``                     hold                  +1.1    +0.3
``prdata[3]``                   clock to output       +2.6    +1.5
``pclk``                        max_clock_tree_path   +2.6    +1.5
``irq``                         clock to output       +1.1    +0.5
``prdata``, other bits          clock to output       +1.8    +0.8
``pready``                      clock to output       +2.4    +1.2
``pslverr``                     clock to output       +0.8    +0.4
=============================== ===================== ======= =======

The ``irq`` arcs and every output arc except ``prdata[3]`` stay within 1%.
``pwdata[3]`` now also feeds the new enable bit, and the latest ``pclk``
arrival is later with the new sinks on the tree. The clock tree paths and
minimum periods of section 4 become the ones below, at an input
transition of 20 ps (rising edge, run V11), in ps. Those of ``clk`` do
not change.

====== ====== ==================== ==================== ================
corner clock  min_clock_tree_path  max_clock_tree_path  minimum_period
====== ====== ==================== ==================== ================
SS     pclk   106.2                120.9                652.0
FF     pclk   61.6                 73.0                 333.3
====== ====== ==================== ==================== ================

The ``pclk`` register nearest the tree's mean arrival, from which the port
delays of section 4 are counted, is now ``bridge.pslverr`` instead of
``bridge.request_write_data[3]`` (the constraints written in run V11). The
budgets themselves do not change.

A top that integrates release 1.1 uses the views below. The netlist,
parasitics, constraints and GDS are rebuilt in ``build/eco/pnr/views/``
by ``make eco-views``, as section 9 describes for release 1.0.

======================================== =======================================
file                                     contents
======================================== =======================================
``views/coltsfoot.lef``                  abstract, the same file as release 1.0
``views/release_1_1/coltsfoot_ss.lib``   timing model at SS, run V11
``views/release_1_1/coltsfoot_ff.lib``   timing model at FF, run V11
======================================== =======================================

12. Release 1.2, the 1,536 MHz grade
====================================

Release 1.2 is a faster grade of release 1.1: the same function, EVICT
included, with ``clk`` at 1,536 MHz (651.042 ps, 50 times the 30.72 MHz
modem rate) instead of 1,474.56 MHz. The grades are listed below.

======= ========= ============= ================================ =====================================
release commit    ``clk``       function                         views
======= ========= ============= ================================ =====================================
1.0     1ed466e   1,474.56 MHz  interface specification without  ``views/coltsfoot.lef``,
                                EVICT                            ``views/coltsfoot_{ss,ff}.lib``
1.1     488a05f   1,474.56 MHz  with EVICT (section 11)          ``views/coltsfoot.lef``,
                                                                 ``views/release_1_1/``
1.2     see below 1,536 MHz     with EVICT, as release 1.1       ``views/coltsfoot.lef``,
                                                                 ``views/release_1_2/``
======= ========= ============= ================================ =====================================

The README gives release 1.2's commit, that of its release run R3.
Release 1.2 is its own implementation, from its own synthesis at
651.042 ps (layout G3), not an ECO. Its abstract equals release 1.0's
file byte for byte (``make g1536-views``, run V12), so the outline and
notch of section 2, the pins and corridors of section 3, the M9 straps of
section 5, the obstructions of section 8 and the pin table are unchanged,
and a top placed for release 1.0 or 1.1 takes release 1.2 in the same
place. The ports, resets, scan plan and budgets of sections 3, 4, 6 and 7
are unchanged too; the port delays are absolute, so the block's share
inside shrinks, not the top's.

A modem top that takes release 1.2 changes the following.

- Clock: ``clk`` at 651.042 ps in the ``func`` mode, with the same 20 ps
  setup and 8 ps hold uncertainty. ``pclk`` stays at 8.138 ns, which is
  now 12.5 ``clk`` periods; the crossings need no change, since every
  crossing of the block is bounded by one ``clk`` period and held through
  synchronizers. ``rst_n``'s assertion bound of 4 ``clk`` periods becomes
  2.604 ns. The ``shift`` mode is unchanged.
- Liberty: ``views/release_1_2/coltsfoot_ss.lib`` and
  ``coltsfoot_ff.lib``. The netlist, parasitics, GDS and both modes' SDC
  are rebuilt in ``build/g1536/pnr/views/`` by ``make g1536-views``.
- Clock tree: the block's insertion delays change slightly with the new
  layout. The figures below were read from layout G3 by ``make
  g1536-clock-report`` as in section 4, in ps.

====== ====== ================== ======== ======= ======= =======
corner clock  sinks              count    min     mean    max
====== ====== ================== ======== ======= ======= =======
SS     clk    registers          16,615   285.8   299.3   313.3
SS     clk    SRAM macros        16       330.7   345.4   356.8
SS     pclk   registers          88       114.1   117.6   118.6
FF     clk    registers          16,615   163.4   172.3   181.9
FF     clk    SRAM macros        16       187.8   195.6   204.4
FF     pclk   registers          88       63.4    66.1    70.0
====== ====== ================== ======== ======= ======= =======

The FFT's registers that face the tone stream should be clocked close to
the block's mean ``clk`` arrival, 299.3 ps at SS and 172.3 ps at FF. The
Liberty views give the trees as clock tree paths at an input transition
of 20 ps (rising edge, run V12), with the models' minimum periods, in ps.

====== ====== ==================== ==================== ================
corner clock  min_clock_tree_path  max_clock_tree_path  minimum_period
====== ====== ==================== ==================== ================
SS     clk    245.3                332.5                643.6
SS     pclk   98.5                 111.2                740.2
FF     clk    143.8                192.5                377.9
FF     pclk   57.2                 66.9                 379.3
====== ====== ==================== ==================== ================

- Power and current: dynamic power scales with the clock. The SRAM
  figures are the per-read estimates at 1,536 MHz, 3.125 mW a
  ``fakeram7_256x32`` and 5.21 mW a ``fakeram_256x64``. The block's
  figures, from the grade's whole sign-off run W9, are listed below
  beside release 1.1's.

================================================ ============ ============ ===========
figure                                           release 1.1  release 1.2  source
================================================ ============ ============ ===========
block power at TT, workload                      105.61 mW    109.63 mW    R2; W9
of which SRAM macros                             78.50 mW     81.28 mW     R2; W9
of which clock                                   4.76 mW      5.20 mW      R2; W9
of which leakage                                 2.25 mW      2.27 mW      R2; W9
block's drop, bumps to cells, VDD                1.56%        1.61%        R2; W9
block's drop, bumps to cells, VSS                1.59%        1.64%        R2; W9
left to the levels above, worst rail             1.41%        1.36%        R2; W9
================================================ ============ ============ ===========

The bumps of section 5 stay as they are. The supply current at TT rises
with the power, by about 4% (109.6 mW against 105.6 mW, about 157 mA at
0.7 V), and the drop left to the levels above shrinks from 1.41% to
1.36% of the rail.

13. Release 1.3, spare cells and REVISION
=========================================

Release 1.3 is release 1.2 with a pool of spare cells and the read-only
REVISION register, made as an ECO on release 1.2's routed layout. Its
function, clocks, modes and port budgets are release 1.2's, and its
abstract equals release 1.0's file byte for byte (``make spares-views``),
so a top placed for release 1.2 takes release 1.3 in the same place with
the same pins, corridors, straps, obstructions and bumps.

======= ========= ============= ================================ =====================================
release commit    ``clk``       function                         views
======= ========= ============= ================================ =====================================
1.3     see       1,536 MHz     release 1.2 with REVISION        ``views/coltsfoot.lef``,
        README                  (interface, section 3.7)         ``views/release_1_3/``
======= ========= ============= ================================ =====================================

A modem top that takes release 1.3 changes the following.

- Register: REVISION at 0x0020 reads 0x0000_1300 (BASE 0x13, METAL 0).
  In releases 1.0 to 1.2 an access to 0x0020 completes with PSLVERR,
  which marks a part without the register, so driver software reads
  0x0020 and takes PSLVERR as release 1.2 or earlier.
- Liberty: ``views/release_1_3/coltsfoot_ss.lib`` and
  ``coltsfoot_ff.lib``. The netlist, parasitics, GDS and both modes' SDC
  are rebuilt in ``build/spares/pnr/views/`` by ``make spares-views``.
  The ports' arcs are release 1.2's within the figures below, since no
  port path changed.
- Leakage and power: the 2,020 spare cells draw leakage only, and the
  REVISION logic switches only on register reads. The figures, from the
  whole sign-off runs W9 and W10, are listed below.

  ================================================ ============ ============ ===========
  figure                                           release 1.2  release 1.3  source
  ================================================ ============ ============ ===========
  block power at TT, workload                      109.63 mW    109.64 mW    W9; W10
  of which leakage                                 2.27 mW      2.27 mW      W9; W10
  of which clock                                   5.20 mW      5.20 mW      W9; W10
  block's drop, bumps to cells, VDD                1.61%        1.61%        W9; W10
  block's drop, bumps to cells, VSS                1.64%        1.64%        W9; W10
  setup slack, ``func``, SS                        +13.3 ps     +1.5 ps      W9; W10
  hold slack, FF                                   +10.6 ps     +10.6 ps     W9; W10
  ================================================ ============ ============ ===========

  Leakage stays at 2.27 mW at TT to the figures' precision (W10:
  2.268 mW); the spares are small LVT cells whose outputs never switch.
  The insertion
  delays of section 12 are unchanged (``make spares-checks``: 286.7 to
  313.3 ps at the registers at SS, mean 299.3 ps).
- Metal-only changes: a later metal-only release keeps every base layer
  of release 1.3, so its abstract, pins and placement stay as they are;
  its Liberty and netlist are renewed with it, and its REVISION METAL
  field rises. The specification, section 12.2, gives the rules for the
  spare cells.

14. Release 1.3.1, metal revision 1
===================================

Release 1.3.1 is metal revision 1 of release 1.3: the same base layers,
cells and places, with M1 to M7 and V1 to V6 changed (``make
metal1-masks``). Its abstract equals release 1.0's file byte for byte
(sign-off's ``rebuilt`` check in R5), so a top placed for release 1.3
takes release 1.3.1 in the same place with the same pins, corridors,
straps, obstructions and bumps, and the base masks of a part are release
1.3's.

======= ========= ============= ================================ =====================================
release commit    ``clk``       function                         views
======= ========= ============= ================================ =====================================
1.3.1   see       1,536 MHz     release 1.3 with EVICTED         ``views/coltsfoot.lef``,
        README                  (interface, sections 1.3, 3.7)   ``views/release_1_3_1/``
======= ========= ============= ================================ =====================================

A modem top that takes release 1.3.1 changes the following.

- Report stream: bit 60 of the summary beat is EVICTED, 1 when at least
  one hit of the occasion that the beat closes replaced a table entry,
  and 0 otherwise and on the reset beat. In releases 1.0 to 1.3 the bit
  is 0 in summary beats. Hit beats and IRQ_STATUS's EVICT are unchanged.
- Register: REVISION at 0x0020 reads 0x0000_1301 (BASE 0x13, METAL 1),
  so driver software reads EVICTED only where METAL is 1 or more.
- Liberty: ``views/release_1_3_1/coltsfoot_ss.lib`` and
  ``coltsfoot_ff.lib``. The netlist, parasitics, GDS and both modes'
  SDC are rebuilt in ``build/metal1/pnr/views/`` by ``make
  metal1-views``. No port path changed.
- Scan: chain 1 is one flip-flop longer (1,045); the other 15 chains keep
  their lengths, and ``scan_out[1]`` keeps its polarity.
- Power and timing, from release 1.3.1's runs R5 and W11 and release
  1.3's R4:

  ================================================ ============ ============== ===========
  figure                                           release 1.3  release 1.3.1  source
  ================================================ ============ ============== ===========
  block power at TT, workload                      109.64 mW    109.64 mW      R4; R5
  setup slack, ``func``, SS                        +1.537 ps    +1.557 ps      R4; R5
  hold slack, FF                                   +10.628 ps   +10.628 ps     R4; R5
  of which leakage                                 2.268 mW     2.268 mW       R4; W11
  block's drop, bumps to cells, worst rail         1.636%       1.636%         R4; W11
  ================================================ ============ ============== ===========

- Spares: six of the pool's 1,919 logic spares are used (group 30 and
  the AO22 of group 05); 1,913 and all 101 tie cells are left for later
  metal revisions.
