..
   ----------------------------------------------------------------------
   design_review.rst  Faults found in the plan and their fixes
   ----------------------------------------------------------------------

================================
Coltsfoot-CLI design review
================================

1. Findings
===========

Each fault found in the plan of Coltsfoot-CLI is listed below with the
case that shows it, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named as the testbench
(``tb/coltsfoot_tb.sv``) selects them with ``+test=NAME``, and runs as
``runs/runs.rst`` names them. Sections cited are
those of the Coltsfoot-CLI specification unless the Coltsfoot-CLI
interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The kit's SRAM simulation models OR each write into the old word
       and power up unknown. A tone written to a fresh row reads back
       unknown in every 0 bit. A profile row written 0x5400 for one comb
       offset and 0x4BFF for the next reads 0x5FFF, so peaks, sums and
       hits are wrong.
     - high
     - The project keeps its own overwrite model of each macro, names it
       as the macro's model for sign-off and uses it in every simulation
       (section 2).
     - ``rewrite``, two occasions through the same tone half with the
       sequence store rewritten between them
   * - 2
     - Each architectural clock gate is off while its unit idles, and
       control flip-flops reset synchronously. At power-up the aggressor
       table and the report queue get no clock edge during reset, so
       ``report_tvalid`` is unknown in a four-state run and stale valid
       bits survive a random start state.
     - high
     - Every architectural gate is also enabled while its domain's reset
       is asserted, and each reset's minimum length includes the gate's
       latency (section 5.3).
     - ``random_start`` at the minimum reset length, and the four-state
       run of the top from an unknown state (``make xcheck``), in which
       no control output is unknown after reset. The routed runs found
       two more faults on resets and clock gates. Synthesis merged the
       reset bypass into later logic (crossings in W2, fixed in S5), and
       the inferred clock gates had their test enable tied low, so 5,692
       flip-flops did not shift (scan shift simulation on L7, fixed in
       L8). ``make gate-activity`` counts every RTL gate's edges while its
       unit is idle, and fails on two mutants that hold a gate open
   * - 3
     - Events crossing to ``pclk`` as toggles. Two framing errors one
       ``clk`` cycle apart flip the toggle twice between two ``pclk``
       samples in 11 of 12 phases, and ``irq`` never rises. A ``presetn``
       reset alone after an occasion shows a false DONE.
     - high
     - Each event class crosses as a sticky level that is cleared through
       the request handshake (section 5.1). The edge detector of the first
       fix was later removed (row 13).
     - ``framing`` with errors on consecutive beats, ``resets`` with
       ``presetn`` alone after an occasion, both checking ``irq`` and
       IRQ_STATUS
   * - 4
     - The memory maps hold only at 15 lanes. At 14 lanes the third pass
       needs sequence rows 240 to 359 and profile rows up to 359 in
       256-row macros, so group 28 overwrites group 0.
     - medium
     - The profile row follows the parity of the pass's running number.
       The sequence store deals blocks of 120 rows to its eight macros,
       which holds 6, 8 and 10 to 15 lanes. Elaboration stops at 7 and 9
       lanes, where a seventeenth block would be needed (section 3.2).
     - ``model/address_map.py`` at 6, 8 and 10 to 15 lanes (it fails at
       7 and 9), elaboration at 5 to 16 lanes, and ``workload`` at the
       built count
   * - 5
     - The throughput goal was a fixed 29,700 cycles a comb offset, which
       holds only at 15 lanes, while 6 to 15 lanes are accepted (14 lanes
       need 44,100).
     - medium
     - The specification's limits state the formula of the requirements,
       ``cycles_per_comb - 14,400 * passes_per_comb`` at most 900, with
       goals that pin the pass count to ``ceil(30/lanes)``.
     - ``workload`` figures ``cycles_per_comb``, ``passes_per_comb`` and
       ``lanes`` (28,862 cycles at 2 passes and 15 lanes, and 72,053 at
       5 passes in one run at 6 lanes, outside CI)
   * - 6
     - With every window a hit and a full table, each choice of entry
       depends on the one before. A 3-stage table at one hit every 3
       cycles needs 540 cycles a pass end (29,940 a comb offset). At one
       hit a cycle without forwarding, two new keys take the same free
       entry.
     - medium
     - The table takes one hit every 2 cycles and each choice sees the
       previous result. The sweep of a pass overlaps the next pass, so
       only the occasion's last pass end (about 420 cycles) adds to the
       search time (section 4).
     - ``all_hits`` with ``T = 0``, ``table_full`` with back-to-back new
       keys into an empty and into a full table, and
       ``model/test_model.py``
   * - 7
     - ``rst_n`` in mid-occasion after 7 of its hit beats drops the
       summary beat. The next occasion's beats join the open packet,
       which the consumer reads as one packet of 10 hits whose summary
       says 3.
     - medium
     - The first beat after a ``clk`` reset is a summary beat with the
       RESET flag and ``report_tlast``, and a waiting beat is withdrawn
       by the reset (interface specification, sections 1.3 and 4.1).
     - ``resets`` with ``rst_n`` in mid-occasion while ``report_tready``
       toggles
   * - 8
     - Software reads the low word of a filtered power (0xFFFF_FFF0), a
       hit then moves it to 0x1_0000_0004, and the high word reads 0x1.
       The assembled value is 0x1_FFFF_FFF0.
     - medium
     - A read of the low word captures the high word in the same cycle
       (extended by row 16).
     - ``apb``, reading entries while hits update them
   * - 9
     - The stage budget of 570 ps is 40 ps too generous. The LVT scan
       flip-flop at SS has 73 ps clock-to-output and 24 ps setup, which
       leaves about 531 ps.
     - medium
     - The budget is 530 ps and the multipliers are split against it
       (section 6.6).
     - placed timing at SS of the trial netlists (runs S3, L3, L4), and
       the routed layout: the loop report on L13 gives +27.5 ps for the
       accumulator loops and +54.8 ps for the window-maximum loops at SS
       with OCV
   * - 10
     - Sign-off adds the SRAM figures of the requirements to each
       macro's Liberty clock-pin power (1.345 pJ an edge, about 4 mW a
       macro). The grid would carry 30 to 53% more current than the
       170 mA estimate.
     - medium
     - The estimate is 160 mW and 230 mA, and idle macros are
       clock-gated (section 7).
     - power and ir checks of the whole runs W3 and W4, fed at the
       chip's bumps: 105 mW, of which the macros draw 78.5 mW. With M8
       and M9 straps every 21.6 um the drop was 3.7% (W3), and every
       7.2 um it is 1.6% (W4)
   * - 11
     - Four profile macros of 42 um each need 168 um in one column,
       against a left edge of about 136 um.
     - low
     - Two columns of two macros face a shared channel (section 6.3).
     - ``scripts/floorplan_check.py`` (macro orientation, every pin edge
       facing 5.4 um of logic), the layout picture, and routing of L13
       with no overflow and no router violation
   * - 12
     - The ceiling of 160,000 cells lets 240,000 synthesized cells pass,
       above the 110,000 that this machine signs off in one level.
     - low
     - No change. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. The machine's fit is
       checked at trial synthesis, where ``LANES`` is set.
     - trial synthesis cell count, recorded in ``runs/`` (run S1)
   * - 13
     - With an edge detector on the ``pclk`` side, an interrupt class
       stops for good. A clear that meets an event of its class leaves
       the ``clk`` level set while the status is cleared, and a
       ``presetn`` reset alone clears the status but not the level. In
       both cases the level stays high and shows no further edge, so no
       later event of that class raises ``irq``.
     - high
     - The synchronized sticky level is itself the interrupt status,
       with no edge detector. An event wins over a clear in the same
       ``clk`` cycle, and ``presetn``'s reset state clears the levels
       (interface specification, sections 3.6 and 4.1).
     - ``resets`` with ``presetn`` alone while DONE is set, followed by
       further occasions, and ``apb``, which aims DONE clears at the
       ``clk`` cycle of the DONE event and fails unless it hits that
       cycle (3 hits)
   * - 14
     - Aggressors that have gone silent keep their entries. Once 16
       silent entries hold a larger filtered power than a live
       aggressor's hits, every hit of that aggressor is dropped.
     - medium
     - An entry of a searched comb offset that has no hit for AGE_LIMIT
       occasions is freed (interface specification, section 2.8).
     - ``aging`` and ``model/test_model.py``
   * - 15
     - After ENABLE is cleared and set again, a symbol buffered before
       the disable, or the rest of one partly received, is searched as a
       new occasion and reported under a new occasion number.
     - medium
     - While ENABLE is 0, buffered symbols are dropped and a partly
       received symbol is accepted and discarded through its
       ``tone_tlast`` (interface specification, section 4.3).
     - ``framing`` with ENABLE cleared in mid-symbol
   * - 16
     - Software reads ENTRY_POWER_LO of an entry, a hit then replaces the
       entry with a new key, and the following read of ENTRY_INFO gives
       that key. The first aggressor's power is reported under the second
       aggressor's identity.
     - medium
     - The low-word read captures the high word and the entry's
       ENTRY_INFO into one ENTRY_SNAPSHOT (interface specification,
       section 3.3).
     - ``apb`` with entries replaced between the reads
   * - 17
     - The 1,536 MHz grade's SRAM power figures were first those of the
       1,474.56 MHz grade (3 mW and 5 mW a macro). A read costs 2.035 pJ
       in a ``fakeram7_256x32`` and 3.391 pJ in a ``fakeram_256x64``, so
       at 1,536 MHz the 16 macros draw 58.3 mW, not 56 mW, and a drop
       read as 2.9% beside a macro can be about 3.02%.
     - medium
     - The grade's locked limits scale the figures to 3.125 mW and
       5.21 mW (specification, section 11).
     - The grade's sign-off ``power`` and ``ir`` checks in runs W9 and
       R3 (``runs/runs.rst``, sections 24 and 25): 109.6 mW, drop 1.64%
   * - 18
     - The grade's port shares were given as the period less the
       external budget (361 ps for a tone input, 291 ps for a report
       output). With setup, uncertainty, OCV and clock-to-output a tone
       input has 321 ps to its first register, and an input path of
       340 ps misses by 20 ps; a report output has 204 ps from its last
       register; ``report_tready`` has 254 ps and is the tightest port
       path.
     - low
     - The shares are counted as the stage budget is, ``report_tready``
       is named as the tightest, and each of these ports is registered
       beside its pins (specification, section 11).
     - The port report (``make g1536-port-report``) on the grade's
       routed layout G3, with each group's worst slack in the run record
       (``runs/runs.rst``, section 23)
   * - 19
     - ``cells = 160000`` with sign-off's size ratio of 1.5 admits
       240,000 synthesized cells, above the 110,000 that the machine
       signs off in one level, and synthesis at 651 ps with more
       upsizing could pass that bar and still not be signable.
     - low
     - No change, as for row 12. The grade's synthesis cell count is
       checked against the machine's fit before placement.
     - Synthesis S8 of the grade: 71,803 cells (``runs/runs.rst``,
       section 23)
   * - 20
     - About 60 groups go into rows 67% full, and the router moves
       neighbouring nets and clock trunks at each site, so
       ``nets_rerouted`` exceeds a bound taken from the new nets and
       release 1.2's slack figures shift by several ps.
     - high
     - The new nets are routed with every other net held, as special
       wiring in a scratch copy spliced into the patched DEF. Timing is
       held to the locked limits, and its change from release 1.2 is
       reported (specification, section 12.1).
     - The release 1.3 sign-off ``frozen`` figures (``nets_rerouted``
       against its derived bound) and ``slack``, with the change from
       release 1.2 in the run record (``runs/release_1_3.rst``)
   * - 21
     - Copying the fan-in cones of the changed read-data and error
       registers replaces the whole read multiplexer, so cells of G3 are
       removed and ``[frozen]`` placement fails.
     - medium
     - The ECO adds the register as an override in front of the existing
       capture registers (an address compare, a gate on each field bit, a
       mask on the error term), removing no cell, and equivalence proves
       it against the patched RTL.
     - ``frozen`` with ``cells_removed`` 0, and equivalence of the ECO
       netlist with the patched RTL (``make ci-spares``, release 1.3
       sign-off)
   * - 22
     - A macro channel is narrower than the 20 um grid, so hold buffers
       and read registers beside an SRAM's pin edge lie 35 to 40 um from
       any group, and a check that only reports the distance passes.
     - medium
     - One more group in each macro channel, found by query, and the pool
       check fails when any standard cell is farther than 20 um from
       every group.
     - The pool check on the release 1.3 layout, and on copies with one
       group deleted, a spare joined, a spare untied and a spare
       flip-flop on a clock net, each of which fails it (``make
       spare-pool-faults``, in CI; ``runs/runs.rst``, sections 26 and 28)
   * - 23
     - A spare flip-flop in ``report_stream`` joined to its nearest leaf
       can land on ``pclk`` (an unsynchronized crossing) or behind a
       clock gate that is off while its unit idles.
     - medium
     - A spare flip-flop joins a leaf of the same clock and the same
       clock gate as the logic that it joins (specification, section
       12.2). The pool check reports each group's distance to the nearest
       leaf of each clock.
     - The pool check's report, and the ``frozen``, ``routing``, ``drc``
       and ``lvs`` checks of the metal-only trial (``runs/runs.rst``,
       section 26). The trial joins no flip-flop, so its crossings and
       equivalence were not run.
   * - 24
     - Releases 1.0 to 1.2 answer a read of 0x0020 with PSLVERR, and
       revision 0 would read as 0, the same data as an unmapped address,
       so software cannot tell the parts apart.
     - low
     - REVISION carries the base release 0x13 in bits [15:8], and the
       interface specification and the integration notes state that
       PSLVERR at 0x0020 marks a part without the register.
     - The bench run ``+test=revision`` of release 1.3, which reads
       REVISION (0x0000_1300), writes it and reads it again, and reads
       0x0024 (PSLVERR)
   * - 25
     - Occasion N replaces nothing, its summary waits in the report
       buffer while ``report_tready`` is low for more than a pass, and a
       hit of occasion N+1 replaces an entry. With the bit joined at the
       output register, or the flag cleared when the port takes the beat,
       summary N leaves with EVICTED = 1 and N+1 with 0.
     - high
     - The flag is sampled and cleared when the summary beat is written
       into the report buffer, as FRAMING is.
     - The bench run ``+test=evicted`` of release 1.3.1 (its waiting-summary
       scenario), which fails on a copy whose flag clears when the port
       takes the beat (testbench plan, section 12.4)
   * - 26
     - A reserved bit that no beat drives has its 32 storage flip-flops
       and output register removed by synthesis, so a field placed there
       has no storage to join in metal, and equivalence with an RTL that
       carries it fails.
     - medium
     - EVICTED goes on bit 60, which hit beats drive as ENTRY bit 2. The
       metal stage finds that bit's write-data driver and its 32 storage
       flip-flops in release 1.3's layout by query, joins with an AO22,
       and stops if either is missing.
     - The metal stage's query log (``make metal1-stage``), equivalence
       of the metal netlist with the patched RTL (``make metal1-equiv``:
       EQUIVALENT in 29.7 s) and the bench's twelve runs on the metal
       netlist (``make metal1-gate-bench``), which a copy whose join
       takes the old data in place of the summary select fails
       (``make metal1-gate-bench-fault``)
   * - 27
     - The chain end nearest the summary logic can be a ``pclk`` flip-flop
       at the left edge. Appending a ``clk`` flip-flop without a lockup
       latch drops a bit in shift at FF, and taking ``scan_out`` from QN
       inverts the whole chain.
     - medium
     - Join the end of the nearest chain that ends on a ``clk`` flip-flop,
       drive ``scan_out`` through the restoring inverter, and time shift
       hold at FF on the new scan input.
     - The stage's chain choice (chain 1, ending on a ``clk`` flip-flop),
       its shift timing report, the scan shift simulation of the 16
       chains at their new lengths (chain 1 at 1,045 flip-flops,
       ``make metal1-checks``) and sign-off hold in ``shift`` (release
       run R5)
   * - 28
     - The flag clocked from the sweep's FRAMING leaf gets no edge when
       the last hit of a pass is a replacement that the table completes
       after the sweep's gate has closed, so the summary carries
       EVICTED = 0.
     - medium
     - The flag's leaf comes from the register file's gate, whose enable
       holds the replacement, ``occasion_done`` and the reset; the RTL
       patch uses the same gate, and an RTL assertion checks it in every
       bench run.
     - The bench run ``+test=evicted`` (last hit of a pass with
       ``report_tready`` low), the gate assertion, and the stage's proof
       that the gate's enable in the layout is 1 at every set, clear and
       reset
   * - 29
     - A bound on rerouted nets taken from the connections made leaves out
       the tie nets that lose pins, the old ``scan_out`` net and METAL
       bit 0's tie-low net, so a correct change fails ``frozen``.
     - low
     - The bound counts every net whose set of pins changes, connections
       removed included.
     - ``make metal1-bounds`` (17 nets, 5 of them with pins removed) and
       the ``frozen`` figures of the release run R5 (17 nets rerouted)

2. Method
=========

The plan was reviewed against the requirements before design work, from
the requirements and the plan alone. Concrete cases were worked through
it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. The budgets were recomputed, and a fault was kept
only where a failing case could be shown. The plan was then fixed where
the table gives a fix. Rows 13 to 16 come from a second review of the
same kind, made on the interrupt, table, enable and entry-read behaviour
after the first fixes. Rows 17 to 19 come from a third review, of the
1,536 MHz grade's section and its locked limits, made from the
requirements and the plan alone against the budgets and the limits that
the faster clock creates. Rows 20 to 24 come from a fourth review, of the
spare-cell and revision section, made from the requirements and the plan
alone at the limits and mode changes that an ECO on a routed layout and a
later metal-only change create. Rows 25 to 29 come from a fifth review, of
the metal-only eviction flag, made the same way at the limits, stalls and
clock boundaries that a metal-only change on a routed layout meets.
