..
   ----------------------------------------------------------------------
   integration.rst  Notes for placing the block in the modem top
   ----------------------------------------------------------------------

====================================
Coltsfoot-CLI integration notes
====================================

1. Block
========

Coltsfoot-CLI is delivered as one flat ASAP7 hard macro, ``coltsfoot``,
of which the modem top carries one instance. Its outline is an L, a 2:1
rectangle whose lower-right quarter is left free for the receive FFT. The
ports, registers and behaviour are given in the Coltsfoot-CLI interface
specification, and the structure in the Coltsfoot-CLI specification.

2. Views
========

The views below are built by the Makefile (``make views``, ``make gds``)
from the routed database of layout L12, which passed the whole sign-off
run W5.

============== =================================================================
view           contents
============== =================================================================
LEF            abstract of the bounding 2:1 rectangle, with signal pins,
               supply pins on M9, and obstructions over the L only
GDS            full layout, macros merged
Liberty, SS    timing and power at SS, 0.63 V, 100 C
Liberty, FF    timing and power at FF, for hold
netlist        signed-off Verilog netlist, scan stitched
SPEF           parasitics extracted from the final layout
SDC            one file a mode, ``func`` and ``shift``
============== =================================================================

The SRAM macros have typical-only views, derated by 10% at sign-off. Every
figure in the Liberty views that rests on a path through a macro is
therefore an estimate. A LEF macro is a rectangle, so the notch is free
only because no obstruction or pin of the block lies in it. That must be
seen on the delivered LEF before the FFT is placed in the notch.

3. Outline and pins
===================

The notch faces the receive FFT. The tone stream pins, ``clk`` and
``rst_n`` sit on the notch's upper edge, near the inner corner of the L,
so that the FFT drives them over the shortest distance. The report
stream, the APB pins with ``pclk`` and ``presetn``, ``irq`` and the scan
pins sit on the left edge. The outline is fixed at RTL freeze, and its
size is given in the Coltsfoot-CLI specification, section 9.

4. Clocks and port budgets
==========================

Both clocks come from the top and are asynchronous to each other. Neither
is divided inside the block. The clocks are listed below.

========== ============= ============ ================================
clock      mode          period       uncertainty, setup and hold
========== ============= ============ ================================
``clk``    ``func``      678.168 ps   20 ps, 8 ps
``pclk``   ``func``      8.138 ns     20 ps, 8 ps
both       ``shift``     10 ns        20 ps, 8 ps
========== ============= ============ ================================

The top may spend the delays below outside the block. They are the
specification's limits, counted from the mean clock arrival at the
block's port registers. Each input is driven by a ``BUFx2_ASAP7_75t_L``
and each output loaded with 5 fF, while the clock pins are driven by a
``BUFx8_ASAP7_75t_L``.

====================================== ========== ========== ==========================
ports                                  clock      mode       input and output delay
====================================== ========== ========== ==========================
``tone_*``                             ``clk``    ``func``   270 ps
``report_*``                           ``clk``    ``func``   340 ps
APB (``p*``) and ``irq``               ``pclk``   ``func``   3.6 ns
every port                             both       ``shift``  5 ns
====================================== ========== ========== ==========================

The FFT's registers that face the tone stream must be clocked close to
the block's mean ``clk`` arrival, which the Liberty views give as the
insertion delay of ``clk``. On the routed layout L12 that mean is 291 ps
at SS and 167 ps at FF, with the registers within 31 ps at SS
(``make clock-report``). Skew between the two insertion delays comes out
of the 270 ps budget.

5. Supply and IR drop
=====================

The supply pins ``VDD`` and ``VSS`` are 2 um straps on M9, in pairs every
7.2 um, which run across the L and continue the chip grid. The block
assumes the chip's supply bumps on a 43.2 um square array, VDD and VSS in
a checkerboard, on 16 um pads. The top must place the block so that the
bump columns fall on the centres of every sixth M9 strap pair and the
bump rows half a pitch above and below the notch's upper edge, as the
Coltsfoot-CLI specification, section 6.5, gives them. The block's
sign-off feeds each rail at those bumps and measures the drop from there
to the cells against the full 3% (21 mV at the typical corner's 0.7 V).
The requirements share that limit between the levels of the hierarchy,
whose drops add. The block's share is the figure below, and the chip's
package and bumps must hold their own drop within the rest.

============================================ ====================
figure                                       value
============================================ ====================
limit for both levels together, per rail     3%
block's drop, bumps to cells (run W5)        1.6%
left to the levels above, per rail           1.4%
block power at TT, workload (run W5)         105.5 mW
============================================ ====================

6. Reset sequencing
===================

Both clocks must run while either reset is asserted. Each reset must be
held for at least the length given in the Coltsfoot-CLI interface
specification, section 4.1, which also states what each reset alone
does. The two resets may be released in either order. Until the ``pclk``
side has seen ``rst_n`` released, every access to a register in the
``clk`` domain ends with PSLVERR, so software can poll the ID register
until it reads without error. Software then writes the sequences and
thresholds and sets ENABLE. ``tone_tready`` stays low until then, and the
first report beat is the RESET summary beat. ``test_mode`` and
``scan_en`` must be held at 0 in functional operation, and ``scan_in``
low, as the functional constraints assume.

7. Scan
=======

The block carries 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted with ``scan_en`` high on both clocks at
100 MHz in the ``shift`` mode. ``test_mode`` bypasses the reset
synchronizers, so the reset pins control the registers directly during
test. Chains that pass from one clock to the other hold lockup latches.
Chain 0 holds 1,043 flip-flops and one lockup latch, and chains 1 to 15
hold 1,043 or 1,044 flip-flops each (run L12). Every flip-flop's scan
output is inverted, so a chain of odd length inverts the pattern. Every
clock gate is held open while ``scan_en`` is high. ``scan_out`` is 0 in
functional operation.

8. Routing over the block
=========================

Layers M1 to M7 over the L belong to the block, and the top must route
no signal on them over it. M8 and M9 carry the chip grid across the
block, and the top uses them over the L for supply straps only, aligned
with the block's M9 pins. The notch holds no wire, cell or strap of the
block and is free for the FFT and the top's routing.
