# Coltsfoot-CLI

Coltsfoot-CLI is the UE-to-UE cross-link interference search engine of a 5G
handset modem. In each dynamic-TDD measurement occasion it searches one
received SRS symbol over 4 comb offsets, 30 sequence groups, 12 cyclic
shifts and 120 delay bins, and reports every detection on a 64-bit
AXI4-Stream. It is closed as one flat ASAP7 hard macro, `coltsfoot`, at
1,474.56 MHz (678.168 ps at SS, 0.63 V, 100 C), and in a second grade at
1,536 MHz (651.042 ps), with 15 correlation lanes and 16 SRAM macros.

Release 1.3.1, metal revision 1 of base release 1.3, adds EVICTED in
summary bit 60 and raises REVISION to 0x0000_1301, made from release
1.3's spare cells and tie cells in metal only (`make metal1-stage`,
`signoff/coltsfoot_metal1.toml`). It is **not signed off**: its release
run R5 passed 29 checks, `frozen`, `lock` and `rebuilt` among them, and
failed `goals` on two items open in `signoff/pending` with a 'tool:'
reason (sign-off counts the METAL bit 0 tie swap as one cell added and
one removed) and `record` for want of a recorded row; the `--record` run
W11 wrote that row and ended SIGNOFF OPEN on the same two items, and the
second release run R6 passed 30 checks, `record` among them, and failed
only `goals` on those two items. Its section below
gives the change, the masks it costs and its figures.

Release 1.3 (commit 95ca052) is release 1.2 with a pool of 2,020
spare cells in 101 groups and the read-only REVISION register at 0x0020
(0x0000_1300), made as an ECO on release 1.2's routed layout G3 so that
later fixes can be made in metal only. Its release run R4 (`make
spares-signoff SIGNOFF_ARGS=--release`, which runs `signoff run
signoff/coltsfoot_spares.toml --release` and the own checks,
`runs/release_1_3.rst`) ended **SIGNOFF PASS** with 31 checks passed,
`frozen`, `lock`, `rebuilt` and `record` among them, and nothing open.
Its section below gives the
change and its figures against release 1.2.

Release 1.2 (commit 100a274) is the 1,536 MHz grade of release 1.1:
the same function and abstract, with `clk` at 651.042 ps, implemented
from its own synthesis. Its release run R3 (`make g1536-signoff
SIGNOFF_ARGS=--release`, which runs `signoff run
signoff/coltsfoot_1536.toml --release` and the own checks,
`runs/release_1_2.rst`) ended **SIGNOFF PASS** with 30 checks passed,
`lock`, `rebuilt` and `record` among them, and nothing open. Its section below gives the
grade and its figures against release 1.1.

Release 1.1 (commit 488a05f) adds the EVICT interrupt class as a
functional ECO on release 1.0's routed database: its release run R2
(`signoff run signoff/coltsfoot_eco.toml --release`,
`runs/release_1_1.rst`) ended **SIGNOFF PASS**, with `frozen`, `lock` and
`record` judged. Its section below gives the change and its figures.

Release 1.0 (commit 1ed466e) is signed off: its release run R1
(`signoff run signoff/coltsfoot.toml --release`, `runs/release_1_0.rst`)
ended **SIGNOFF PASS** with 30 checks passed, `lock` and `record` among
them, and nothing open. `signoff/pending` is empty. The DRC deck ran on
87 of the die's 435 windows, and the figures that rest on the SRAMs'
typical-only views are estimates. The table below gives each target
against its measured figure.

![Layout L13](runs/layout.png)

## Targets and measured results

Each figure names the run that gave it (`runs/runs.rst` lists the runs).
Layout L13 is built from commit 1a8f2fc, and the whole sign-off run W6
ran on a clean clone of that commit (`runs/signoff_w6.rst`), with the
project's own checks. The release run R1 on commit 1ed466e, the release,
gave the same sign-off figures on the same layout.
RTL freeze is at commit d97fb34.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV | 678.168 ps, setup slack >= 0 | +19.9 ps at SS in func; +109.7 ps at TT, +159.2 ps at FF | W6, R1 (sign-off) |
| hold at SS and FF | >= 0 | +10.8 ps at FF, +20.4 ps at TT, +34.2 ps at SS in func | W6, R1 (sign-off) |
| scan shift at 100 MHz | setup and hold >= 0 | setup +4.31 ns at SS, hold +10.8 ps at FF | W6, R1 (sign-off) |
| scan-enable tree | timed in shift mode | 124 to 399 ps from the port at SS, setup +4,413 ps, hold +36.6 ps at SS and +20.9 ps at FF | L13, `scripts/scan_enable_report.tcl` |
| cycles per comb offset | <= 14,400 x passes + 900 | 28,862 at 2 passes (62 over); 72,053 at 5 passes and 6 lanes | W6, bench `workload`; 6 lanes outside CI |
| lanes | 6 to 15 | 15 built; 6, 8 and 10 to 15 elaborate, 7 and 9 stop elaboration | W6; `model/address_map.py` |
| synthesized cells | about 80,000 placed | 72,208 | S6 |
| placed cells | about 80,000 | 83,492 after routing and repair | L13, W6 |
| starting utilization of the L core | 63% | 63.3% at the floorplan, 67.0% after routing | L13, `scripts/floorplan_check.py` |
| outline | locked at RTL freeze: 289.44 x 144.72 um, 41,887.76 um2 | 289.44 x 144.72 um, notch 144.72 x 72.36 um | W6, R1 goals |
| SLVT share | at most 25% of cells | 17.5% synthesized, 11.3% routed | S6, L13, `scripts/count_cells.py` |
| clock gating throughout | every unit and SRAM, 95% of flip-flops | 790 gates, 99.9% of 16,698 flip-flops; 44 RTL gates shut while idle | L13, `scripts/count_cells.py`; `make gate-activity` |
| static IR drop | at most 3% per rail, fed at the bumps | 1.56% VDD, 1.59% VSS (11.1 mV), bumps at 43.2 um | W6, R1 (sign-off) |
| power at TT, workload | estimate 160 mW | 105.6 mW, of which SRAMs 78.5 mW | W6, R1 (sign-off) |
| routing layers | signals M1 to M7, M8 and M9 supply | M1 pins, wires M2 to M7, M8 and M9 VDD and VSS only | W6, `scripts/floorplan_check.py` |
| scan | 16 chains, balanced within 5% | 16 chains of 1,043 to 1,044 flip-flops (0.1%), all shift in simulation | L13, `scripts/scan_shift.py` |
| accumulator and window-maximum loops | setup >= 0 at SS, no exception | +27.5 ps (15 loops), +54.8 ps (15 loops), no exception | L13, `runs/loop_report.rst` |
| clock tree | one tree a clock, skew bounded | clk 296 ps mean at SS, registers within 31.7 ps, SRAMs +16 to +77 ps | L13, `scripts/clock_report.tcl` |
| control outputs after reset | never unknown | none unknown in four states, none from 8 random starts | `make xcheck`, `make random-starts` |
| coverage and mutants | 90% of lines and branches | lines 99.8%, branches 99.6%; mutants 93.3% | W6, R1 (sign-off) |
| DRC | no class beyond a stock block's | 0 beyond the stock classes (87 of 435 windows) | W6, R1 (sign-off) |

The SRAM timing and power views are typical-only abstracts, so every
figure that rests on them (paths into and out of the macros, power and IR
drop) is an estimate. Flat timing across a hierarchy does not apply: the
block is one flat level.

## Release 1.3.1

Release 1.3.1 is metal revision 1 of release 1.3 (specification,
section 13; interface specification, sections 1.3 and 3.7). Summary bit
60, EVICTED, is 1 when at least one hit of the occasion that the beat
closes replaced a table entry, and 0 otherwise and on the reset beat; it
is sampled when the summary is written into the report buffer. REVISION
reads 0x0000_1301. The change is made on a copy of release 1.3's routed
layout P9 from six spare cells of the pool (a DFFHQNx1, OAI21, NOR2,
AO22 and INV of group 30 and the AO22 of group 05) and METAL bit 0's
tie-high cell, with no cell added, removed, moved or resized: the flag
flip-flop takes a leaf of the register file's clock gate, joins scan
chain 1 through a gate-built scan multiplexer, and bit 60's write data
gains an AO22 among its loads. 17 nets change their pins; they are
routed with every other net held, so that every start wire stays
(`make metal1-wires`). `make metal1-TARGET` runs the release's steps
(`flow/metal1.mk`); the layout is M2 (`runs/runs.rst`, sections 30 and
31; `runs/release_1_3_1.rst`).

| item | value |
|---|---|
| release | 1.3.1, not signed off |
| commit | 454bfb8 for R5 and W11, d5fcdb0 for R6 (between them: checks, records and the recorded row; no layout script changed) |
| layout | M2, the metal stage on P9, rebuilt byte for byte on a clean clone in R5 (routed DEF MD5 c5c14954135b) |
| verdict | R6, `make metal1-signoff SIGNOFF_ARGS="--release -j 6"` on a clone beside the lock: SIGNOFF FAIL, 30 passed (`frozen` 8 of 8, `lock`, `rebuilt` 3 of 3, `record` 23 of 23 among them), 3 not applicable; `goals` failed on cells added 1 and removed 1 (open: 'tool:'). R5 on a clean clone of 454bfb8: the same, with `record` lacking its row (`runs/release_1_3_1.rst`) |
| frozen | base layers, ports, pins, pin order, outline, placement and clock tree kept (the flag flip-flop under `except`); 17 nets rerouted (bound 17, `make metal1-bounds`), 0 moved, 0 resized; sign-off counts the tie swap as 1 added and 1 removed (open, see below) |
| masks changed | M1 to M7 and V1 to V6, 13 of 43 GDS layers; every base layer, V0, V7, M8 and M9 the same (`make metal1-masks`) |
| spares used | group 30: dff_0, oai21_0, nor2_0, ao22_0, inv_0; group 05: ao22_0. Left: 1,913 of 1,919 logic spares and all 101 tie cells (`make metal1-pool-check`) |
| equivalence | metal netlist EQUIVALENT to the patched RTL in 29.7 s, with the spare flip-flop named as the RTL register in the checker's copy (`make metal1-equiv`); sign-off `equiv` 6 of 6 (R5) |
| own checks | all passed on M2 (`make metal1-checks`, `runs/runs.rst`, section 31) |

| target | specification | release 1.3.1 (M2) | release 1.3 (P9) | run |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 20 ps | 651.042 ps, setup slack >= 0 in func | +1.557 ps at SS (REVISION field gate on response bit 0) | +1.537 ps | R5; R4 |
| hold, FF | >= 0 | +10.628 ps | +10.628 ps | R5; R4 |
| new paths (stage timer) | setup and hold >= 0 | into the flag +185.3 / +31.3 ps, bit-60 join +39.6 / +62.5 ps, from the flag +161.2 ps, the leaf's 45 other data pins hold >= +14.7 ps | -- | `make metal1-timing` |
| scan | 16 chains, all shifting | 16 chains of 1,043 to 1,045 (chain 1 one longer), all shift; flag's scan input hold at FF +31.3 ps (stage) | 1,043 to 1,044 | `make metal1-checks`, `make metal1-timing` |
| clock gating | as release 1.3 | 790 gates; 98.67% of flip-flops gated (the flag is gated) | 98.7% | `scripts/count_cells.py` |
| SLVT share | at most 25% | 12.95% (11,059 cells) | 12.9% | `scripts/count_cells.py` |
| setup at TT and FF; shift setup at SS | reported | +120.3, +163.1 ps; +4.27 ns | +120.3, +162.8 ps; +4.27 ns | W11; W10 |
| hold at SS | >= 0 | +28.6 ps (func and shift) | +28.6 ps | W11; W10 |
| power at TT, workload | reported | 109.64 mW, leakage 2.268 mW | 109.64 mW, 2.268 mW | R5, W11; R4 |
| static IR drop | at most 3% per rail | 1.636% (11.5 mV) | 1.636% | W11; R4 |
| coverage and mutants | as release 1.3 | lines 99.8%, branches 99.6%; mutants 93.3% (control 90%), survivors 3, 4, 91, 102 | the same | W11; W10 |
| accumulator and window loops | setup > 0 at SS | +33.0, +46.5 ps | +33.0, +46.5 ps | `make metal1-checks` |
| port groups at SS | shares of section 11.1 | +29.9, +88.8, +50.2, +54.8 ps | +29.9, +88.8, +51.1, +54.8 ps | `make metal1-checks` |
| REVISION | 0x0000_1301 | bench run `revision` on RTL and on the metal netlist | 0x0000_1300 | R5 bench; `make metal1-gate-bench` |
| EVICTED | bit 60 as above | bench run `evicted` (five scenarios) on RTL and on the metal netlist | -- | R5 bench; `make metal1-gate-bench` |
| placed cells | reported | 85,403 | 85,403 | M2, P9 |

The views of release 1.3.1 are built by `make metal1-views` from its own
database (SS and FF Liberty, netlist, SPEF, GDS, SDC of both modes, in
`build/metal1/pnr/views/`), each corner in a session of its own; the
Liberty is committed in `views/release_1_3_1/`, and the LEF equals
`views/coltsfoot.lef`. [doc/integration.rst](doc/integration.rst),
section 14, says what the modem top changes to take release 1.3.1.

![Layout M2, release 1.3.1, used spares in red](runs/layout_1_3_1.png)

## Release 1.3

Release 1.3 adds a spare-cell pool and a REVISION register to release
1.2 (specification, section 12; interface specification, section 3.7).
REVISION reads 0x0000_1300: the base release 0x13 in bits [15:8] and the
metal revision, driven by one tie-low cell a bit with an unused tie-high
cell beside it, in bits [3:0]. A write is ignored without error; in
releases 1.0 to 1.2 an access to 0x0020 completes with PSLVERR, which
marks a part without the register. The register is an override in front
of release 1.2's read-data and error capture registers, so no cell of G3
is removed, and the equivalence checker proves the ECO netlist equal to
the patched RTL. Each spare group holds flip-flops, NAND2, NOR2, AOI21,
OAI21, AO22, XOR2, inverters, buffers and one tie-low cell, with every
input tied low and every output open. The groups stand on tiles of at
most 20 um and in each macro channel, packed into G3's fill with every
start cell locked, and the new nets are routed with every other net held
as special wiring, so that no start wire moves. `make spares-TARGET` runs
the release's steps (`flow/spares.mk`); the layout is P9 (`runs/runs.rst`,
section 26).

| item | value |
|---|---|
| release | 1.3 |
| commit | 95ca052 |
| layout | P9, the ECO stage on G3, rebuilt from committed files on clean clones (byte for byte the same in W10's and R4's) |
| own checks | all passed on R4's rebuilt P9 (`make spares-checks`) |
| all four releases at one commit | S1, `make signoff SIGNOFF_ARGS="-j 8"` on a clean clone of 95ca052: SIGNOFF PASS for releases 1.0 (30 passed), 1.1 (31), 1.2 (30) and 1.3 (31), own checks of all four layouts passed, make exit 0 in 17,070 s (4.7 hours; `runs/runs.rst`, section 29) |
| verdict | SIGNOFF PASS, 31 passed, 3 not applicable (antenna, levels, faults), nothing open; `frozen` 7 of 7, `rebuilt` 3 of 3 (LEF equal to release 1.0's, 0 Liberty entries differ from `views/release_1_3/`), `record` 23 of 23 within 2% of W10 (run R4) |
| frozen | ports, pins, pin order, outline, placement and clock tree kept; 2,039 cells added (bound 2,080), 0 removed, 0 moved, 148 nets rerouted (bound 221); bounds from `make spares-bounds` (W10) |
| coverage and mutants | lines 99.8%, branches 99.6%; mutants 93.3% (control 90%), survivors 3, 4, 91 and 102 (W10) |
| DRC, LVS, gate-level simulation | 0 violations beyond the stock classes, LVS 7 of 7, gate-level 22 of 22 at 651.042 ps (W10) |
| metal-only trial T1 | METAL bit 0 moved to its tie-high cell in wiring alone: `frozen` with `base_layers` kept (0 changes), `routing`, `drc`, `lvs` passed (`make spares-trial`) |
| pool | 101 groups (85 on tiles, 10 in macro channels, 6 where packing left a row site beyond 19 um), 2,020 spare cells, every standard cell within 18.90 um of a group (`make spare-pool-check`) |

| target | specification | release 1.3 (P9) | release 1.2 (G3) | run |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 20 ps | 651.042 ps, setup slack >= 0 in func | +1.5 ps at SS (REVISION field gate on response bit 0); +120.3 ps at TT, +162.8 ps at FF | +13.3 ps | W10 (sign-off) |
| hold at SS and FF, both modes | >= 0 | +28.6 ps at SS, +10.6 ps at FF (func and shift) | the same | W10 (sign-off) |
| scan shift at 100 MHz | setup and hold >= 0, scan-enable tree timed | setup +4.27 ns at SS, scan-enable tree timed | +4.27 ns | W10; `make spares-checks` |
| SLVT share | at most 25% of cells | 12.9% routed (11,059 cells) | 13.3% | P9, `scripts/count_cells.py` |
| outline | fixed | 289.44 x 144.72 um, the locked goal | the same | W10 goals |
| utilization after routing | reported | 68.0% | 67.3% | P9 stage log |
| scan | 16 chains as in release 1.2, all shifting | 16 chains of 1,043 to 1,044, all shift; no spare on a chain | the same | P9, `make spares-checks` |
| clock gating | as release 1.2 | the same 790 gates; 98.7% of flip-flops gated, since the 202 spare flip-flops have their clocks tied | 99.9% | P9, `scripts/count_cells.py` |
| static IR drop | at most 3% per rail | 1.61% VDD, 1.64% VSS (11.5 mV) | 1.61%, 1.64% | W10 (sign-off) |
| power at TT, workload | reported | 109.64 mW, leakage 2.268 mW | 109.63 mW, 2.27 mW | W10; W9 |
| routing layers | signals M1 to M7 | M1 pins, wires M2 to M7 | the same | W10 |
| cycles per comb offset | locked: 118,800 a symbol | 28,862 at 2 passes, as release 1.2 | the same | W10 bench `workload` |
| accumulator and window-maximum loops | setup > 0 at SS, no exception | +33.0 ps, +46.5 ps, no exception | +33.0, +46.1 ps | P9, `make spares-checks` |
| port groups at SS | shares of section 11.1 | tone inputs +29.9, `tone_tready` +88.8, `report_tready` +51.1, report outputs +54.8 ps | the same | P9, port report |
| REVISION | 0x0000_1300, writes ignored, PSLVERR at 0x0024 | bench run `revision` passes; ECO netlist equal to the patched RTL | PSLVERR at 0x0020 | W10 bench, `make ci-spares` |
| placed cells | reported | 85,403 | 83,360 | P9 |
| synthesized cells | the machine's fit, 110,000 | 70,302 (sign-off's `synth_cells` 70,286, its `size` count 69,992) | 71,803 | S9, W10 |

The views of release 1.3 are built by `make spares-views` from its own
database (SS and FF Liberty, netlist, SPEF, GDS, SDC of both modes, in
`build/spares/pnr/views/`); the Liberty is committed in
`views/release_1_3/`, and the LEF is `views/coltsfoot.lef`.
[doc/integration.rst](doc/integration.rst), section 13, says what the
modem top changes to take release 1.3: the register, the Liberty and the
leakage, with the same LEF.

![Layout P9, release 1.3, spare cells in red](runs/layout_1_3.png)

## Release 1.2

Release 1.2 runs `clk` at 1,536 MHz (651.042 ps, 50 times the 30.72 MHz
modem rate) with release 1.1's function. Ports, outline, notch, pin
sides and order, macro placement, power grid and scan plan are release
1.0's, and its abstract is release 1.0's file byte for byte. It is built
from release 1.1's patched copy, synthesized at 651.042 ps, by the
release's stages with the grade's own settings (`flow/config_1536.mk`,
`constraints/func_1536.sdc`, `constraints/flow_1536.sdc`; `make
g1536-TARGET` runs any target on the grade; specification, section 11).
The grade closed at its first routed layout once the layout constraints
gave `scan_en`'s paths into `pclk` one `clk` period (runs G1 to G3,
`runs/runs.rst`, section 23).

| item | value |
|---|---|
| release | 1.2 |
| commit | 100a274 |
| layout | G3, rebuilt from committed files on a clean clone (byte for byte the same in R3's clone and the CI emulation) |
| verdict | SIGNOFF PASS, 30 passed, 4 not applicable (frozen, antenna, levels, faults), nothing open (run R3) |
| rebuilt, record | LEF equal to release 1.0's, 0 Liberty entries differ from `views/release_1_2/`; record 23 of 23 within 2% of W9 (R3) |
| coverage and mutants | lines 99.8%, branches 99.6%; mutants 93.3% (control 90%), survivors 3, 4, 91 and 103 as in releases 1.0 and 1.1 (R3) |
| DRC, LVS, gate-level simulation | 0 violations beyond the stock classes, LVS 7 of 7, gate-level 20 of 20 at 651.042 ps (R3) |
| own checks | all passed on R3's rebuilt G3 (`make g1536-own-checks`) |
| releases 1.0 and 1.1 | W8, `make signoff` on a clean clone of 59276bd: SIGNOFF PASS 30 and 31 passed, own checks all pass; later rebuilds equal W8's byte for byte; signed off again with their own checks in S1 at 95ca052 |

| target | specification | release 1.2 (G3) | release 1.1 (E1) | run |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 20 ps | 651.042 ps, setup slack >= 0 in func | +13.3 ps at SS; +119.7 ps at TT, +162.9 ps at FF | +19.9 ps at 678.168 ps | W9, R3 (sign-off) |
| hold at SS and FF, both modes | >= 0 | +28.6 ps at SS, +10.6 ps at FF (func and shift) | +10.8 ps at FF | W9, R3 (sign-off) |
| scan shift at 100 MHz | setup and hold >= 0, scan-enable tree timed | setup +4.27 ns at SS; scan_en tree setup +4,382 ps, hold +51.4 ps at SS and +25.5 ps at FF | +4.31 ns | W9, R3; `make g1536-scan-enable-report` on G3 |
| SLVT share | at most 25% of cells | 19.1% synthesized, 13.3% routed | 11.3% routed | S8, G3, `scripts/count_cells.py` |
| outline | fixed, not grown | 289.44 x 144.72 um (41,887.76 um2), the locked goal | the same | W9, R3 goals |
| starting utilization | reported | 63.4% at the floorplan, 67.3% after routing | 67.0% after routing | G3, `scripts/floorplan_check.py` |
| scan | 16 chains within 5%, all shifting | 16 chains of 1,043 to 1,044 (0.1%), all shift | 1,043 to 1,046 | G3, `make g1536-scan-shift` |
| clock gating | as release 1.0 | 790 gates, 99.9% of 16,702 flip-flops; 44 RTL gates shut while idle | the same | G3, `make g1536-gate-activity` |
| static IR drop | at most 3% per rail | 1.61% VDD, 1.64% VSS (11.5 mV) | 1.56%, 1.59% | W9, R3 (sign-off) |
| power at TT, workload | reported | 109.6 mW, of which SRAMs 81.3 mW | 105.6 mW | W9, R3 (sign-off) |
| routing layers | signals M1 to M7 | M1 pins, wires M2 to M7, M8 and M9 supply only | the same | G3, `scripts/floorplan_check.py` |
| cycles per comb offset | locked: 118,800 a symbol (77.3 us at 1,536 MHz) | 28,862 a comb offset at 2 passes (62 over 28,800); 115,445 for an occasion of 4 | the same cycles | W9, R3 bench `workload` |
| accumulator and window-maximum loops | setup > 0 at SS with OCV, no exception | +33.0 ps (15 loops), +46.1 ps (15 loops), no exception | +27.5, +54.8 ps | G3, `make g1536-loop-report` |
| tone inputs to first register | 321 ps inside | +29.9 ps slack, 245.9 ps inside | +81.1 ps | G3, `make g1536-port-report` |
| `report_tready` | 254 ps inside | +51.1 ps slack, 96.6 ps inside | +21.5 ps | G3, `make g1536-port-report` |
| report outputs from last register | 204 ps inside | +54.8 ps slack, 97.2 ps inside | +44.8 ps | G3, `make g1536-port-report` |
| synthesized cells | the machine's fit, 110,000 | 71,803 (sign-off's `synth_cells` figure, 71,787, leaves out the 16 SRAM macros; its `size` check counts 71,507; the difference of 280 equals the netlist's 278 buffers and 2 tie cells, as 294 does for release 1.3's netlist) | 72,241 | S8, W9 |
| placed cells | about 80,000 | 83,360 | 83,522 | G3 |

The figures at release 1.1 come from R2 and E1 (`runs/runs.rst`, sections
21 to 23). The views of release 1.2 are built by `make g1536-views` from
its own database (SS and FF Liberty, netlist, SPEF, GDS, SDC of both
modes, in `build/g1536/pnr/views/`); the Liberty is committed in
`views/release_1_2/`, and the LEF is `views/coltsfoot.lef`.
[doc/integration.rst](doc/integration.rst), section 12, says which grade
is which and what the modem top changes to take release 1.2: its clock,
its Liberty, and about 4% more power and current.

![Layout G3, release 1.2](runs/layout_1_2.png)

## Release 1.1

Release 1.1 sets IRQ_STATUS bit 3, EVICT, when a hit replaces a valid
entry of the aggressor table, and IRQ_ENABLE bit 3 selects it into `irq`
(interface specification, sections 2.8, 3.2, 3.6 and 4.2). Nothing else
changes at the ports. Release 1.0's RTL, model, testbench, constraints
and layout scripts are unchanged: the change is a set of patches in
`eco/` that make applies to a copy under `build/eco/`, and the ECO stage
`flow/eco_evict.tcl` adds 30 cells to release 1.0's routed database L13
by query, legalizes them with every start cell locked and reroutes only
the touched nets (specification, section 10).

| item | value |
|---|---|
| release | 1.1 |
| commit | 488a05f |
| layout | E1, the ECO on L13, rebuilt from committed files on a clean clone |
| verdict | SIGNOFF PASS, 31 passed, 3 not applicable (antenna, levels, faults), nothing open (run R2) |
| frozen | ports, pins, pin order, outline, placement and clock tree unchanged; 30 cells added (goal at most 66), 0 removed, 0 moved, 78 nets rerouted (at most 132) (R2) |
| timing | func setup +19.9 ps at SS, hold +10.8 ps at FF; shift setup +4.31 ns at SS, as release 1.0 within 3 ps (R2) |
| scan | 16 chains of 1,043 to 1,046 flip-flops, all shift (E1, `scripts/scan_shift.py`) |
| bench | 10 runs in 21.9 s against release 1.0's 12 runs in 21.4 s on the same machine; EVICT event and clear coincidence hit 3 times |
| mutants | 93.3% (control 90%), survivors 3, 4, 91 and 103 as in release 1.0 |
| own checks | all passed on E1 (`make eco-checks`) |
| views | the LEF is release 1.0's byte for byte; SS and FF Liberty in `views/release_1_1/` (run V11) |
| release 1.0 | still rebuilds and passes: run W7a, SIGNOFF PASS with 30 passed, own checks all pass |

![Layout E1, ECO cells marked](runs/layout_1_1.png)

`make eco-stage`, `make eco-gds`, `make eco-views` and `make eco-checks`
build and check release 1.1, `make signoff` runs every release's sign-off
and own checks, and `make ci` runs the ECO at full size after release
1.0's flow. [doc/integration.rst](doc/integration.rst), section 11, says
what release 1.1 changes for the modem top.

## Release 1.0

| item | value |
|---|---|
| release | 1.0 |
| commit | 1ed466e |
| layout | L13, rebuilt from committed files on a clean clone |
| verdict | SIGNOFF PASS, 30 passed, 4 not applicable (frozen, antenna, levels, faults), nothing open (run R1) |
| own checks | all passed on the same layout (run W6) |
| open | the items listed under open items and weaknesses below |

The hand-off views are built by `make views` from the routed database:
the abstract LEF with the L outline, Liberty at SS and FF, the routed
netlist with scan, SPEF, the `func` and `shift` SDC as the timer writes
them, and a GDS with the SRAMs as black boxes. The LEF and both Liberty
files are committed in `views/`, and sign-off's `rebuilt` check compares
them with a fresh build. [doc/integration.rst](doc/integration.rst) gives
what the modem top must provide and what it gets.

## Open items and weaknesses

- Release 1.3.1 is not signed off. Its release run R5 (clean clone of
  454bfb8) failed `goals` on the two open 'tool:' items below and
  `record`, which needs a recorded row in `runs/signoff.csv` first; the
  `--record` run W11 wrote it, and the second release run R6 failed only
  `goals` (`runs/release_1_3_1.rst`). `make signoff` with all five
  configurations has not run in one make: S2 ran its parts for releases
  1.0 to 1.3 at 6d6a932, each SIGNOFF PASS with its own checks passing
  (`runs/runs.rst`, section 32); release 1.3.1's part did not run at
  6d6a932, and R6 (d5fcdb0, which differs from 6d6a932 in records and
  notes only) stands for it.
- CI is over its 30-minute aim: 3,114 s in the emulation of 8f65e2b on
  a loaded machine, with the metal stage's open router step the longest
  (see Building and testing).
- Release 1.3.1's `frozen` figures count one cell added and one removed
  for the METAL bit 0 tie swap, as the trial's did (runs/runs.rst,
  section 28), so its goals of 0 cells added and removed fail although
  no cell changes (`base_layers` passes). sign-off's comparison netlists
  leave out a cell without connections (R4 counted 2,039 cells added for
  2,043 placed, four fewer, as many as the unconnected tie-high cells).
  The items are open in `signoff/pending` with a 'tool:' reason, tried
  again with sign-off 1.6d in R5 and R6. Naming the two tie cells in
  `frozen.except` does not clear the count: a `--only frozen,goals` run
  on R6's clone with that copy of the configuration (F1,
  `runs/runs.rst`, section 32) still counted 1 and 1 and failed
  `frozen` because the two names match no change. `make metal1-wires`
  stands in (every component keeps its name, master, place and
  orientation).
- Equivalence of release 1.3.1's metal netlist passes only with the spare
  flip-flop named as the RTL register in the checker's copy
  (`tools/equiv_names.py`); without the map the checker ended
  INCONCLUSIVE after 908 s. A fault copy whose EVICTED never shows ended
  INCONCLUSIVE after 861 s, not NOT EQUIVALENT: the check does not pass
  on it, but gives no counterexample. The bench on the metal netlist
  fails that copy in 19 s.
- The stage's timer reads release 1.3.1 at -7.3 ps setup where sign-off
  reads +1.557 ps. With sign-off's parasitics the stage's timer reads the
  same paths +0.2 and +1.5 ps (`make metal1-timer-compare`): 7.5 ps come
  from the parasitics. The other 3.9 ps, on response bit 2 only, are a
  multi-input switching delay: A2 and A3 of the AO332x1 `_080932_` on
  that path are one net, and the stage's timer adds 3.62 ps (3.8 ps
  after the 5% derate) when both switch together, which sign-off's timer
  does not model (`runs/runs.rst`, section 32). The gate trusts
  sign-off's figure; with that delay added, sign-off's +4.1 ps on bit 2
  would be +0.3 ps, and the stage's timer with sign-off's parasitics
  reads the worst setup at SS +0.25 ps and hold at FF +8.16 ps (sign-off:
  +10.628 ps), so both timers meet the limits.
- The scan tracers accept a plain flip-flop whose D reduces, with
  `scan_en` high, to exactly one chain net over a small table of cell
  functions; cells outside the table stay unknown and pass only where a
  constant masks them, correlated inputs are refused, and only the
  freed-hold-term fault was tried.
- The pool check compares every spare's master, place and orientation
  with release 1.3's layout (`--base`, `runs/runs.rst`, section 32); only
  a move was tried as a fault copy (one used cell moved by one site), a
  changed master or orientation only through the code path.
- The flag of release 1.3.1 clears one cycle after the summary that
  samples it is written (at `occasion_done`, which the register file's
  gate holds). This equals a clear at the write only because no
  replacement can fall in those two cycles: an RTL assertion checks that
  in every bench run, but the bench cannot aim a replacement at those
  cycles from the ports (testbench plan, section 12.5).
- The flag's chain (chain 1) ends under another clock gate than the
  flag's, since no chain under the register file's gate ends within
  40 um; shift hold at FF on the new scan input reads +31.3 ps at the
  stage's timer, and sign-off's hold in `shift` passed in R5.
- With twelve runs, release 1.3.1's bench took 36.2 s against the 40 s
  limit, and 37.1 s in one earlier pass on a loaded machine.

- Release 1.3's setup margin at SS is +1.5 ps (W10). Its worst paths are
  the REVISION field gates on response bits 0 and 2, which add a gate to
  bits that reach their capture registers late over 25 um and more of
  wire; release 1.2's worst path, in lane 14, stays at +13.3 ps. The
  stage's own timing reads -7.0 ps on the spliced layout, so CI's slack
  gate for release 1.3 is sign-off's slack check, not the stage figure.
- The pool is 2,020 cells in 101 groups, 2.4% of the placed cells,
  against the plan's estimate of about 1,500 and under 2%: packing under
  free M2 moves groups off their tiles, and 6 groups were added where
  that left row sites beyond 19 um. The spares raise row utilization from
  67.3% to 68.0%.
- The new nets of release 1.3 are routed by the open router around the
  held wiring, since the design's router stops there
  (`tools/README.rst`). The design's router then clears the spacings on
  which the two differ, and that pass moved 3 start nets, one of them
  the clock net `clknet_4_0__f_clk` (found by comparing the DEFs); the
  frozen `clock_tree` item, which compares cells, places and sinks,
  passes. Sign-off counts 148 nets rerouted, within the bound of 221.
- The pool check's failures are shown on four broken copies of the
  layout written by `scripts/spare_pool_faults.py` (`make
  spare-pool-faults`, in CI): group 37 deleted, a spare output joined to a
  signal net, a spare input untied, a spare flip-flop on a clock net. Each
  copy fails with a FAIL line of its own category; a fault outside these
  four kinds is not shown.
- The metal-only trial joins no spare flip-flop, so the clock-leaf rule
  of the specification, section 12.2, is documented but not exercised.
  Its `frozen` figures count one cell added and one removed although the
  component lists and places are the same. The netlists of the two
  layouts differ only at bit 0's two tie cells, which swap which of them
  drives a net (the tie-high cell now drives `metal_field_high[0]` into the
  field gate, the tie-low cell is left open), so the count follows those
  two cells' connections (`runs/runs.rst`, section 28).
- Release 1.3's bench moves the apb run's unmapped probe from 0x0020 to
  0x0028, since 0x0020 is now mapped. Its `finish_run` also raises
  `$error` on a failing run, which the earlier releases' bench does not
  (sign-off reads their `BENCH PASS` line).
- The clock-gated share of flip-flops falls from 99.9% to 98.7%, because
  the 202 spare flip-flops have their clock pins tied; the gates are
  release 1.2's.
- The duplicates tool finds release 1.3's ECO script repeating about 40
  lines of lookup procedures from release 1.1's (`flow/eco_evict.tcl`),
  and the three DEF sessions (`flow/hold_wires.tcl`,
  `flow/route_held.tcl`, `flow/spares_import.tcl`) repeating the library
  reads of `flow/setup.tcl`; they were left so that release 1.1's and the
  stages' scripts, and with them their stamps, stay as released.
- Mutant survivor 102 of release 1.3 (W10, R4) is release 1.2's survivor
  103 renumbered: both hold `lanes[9].correlator.capture_pass_end` at 1
  (`lane.sv`, line 190), as R4's mutants table and `runs/runs.rst`,
  section 10, read.
- `make signoff` of all four configurations ran once, as S1, on a clean
  clone of the release 1.3 commit 95ca052 without `--release` (R4 was
  release 1.3's `--release` run; releases 1.0 to 1.2 have their own
  release runs at their commits). Its own checks of release 1.3 predate
  the pool fault copies (`runs/runs.rst`, section 29). S2 ran the same
  four parts again at 6d6a932, one after another in two clean clones
  and not in one make, also without `--release`; the pool check's
  `--base` came after 6d6a932 and ran in the work tree only.

- Mutant survivors 3, 4, 91 and 103 change nothing at the ports.
  Survivors 4 and 91 hold a clock gate open and fail the clock-gate
  activity check (`make gate-activity`), which sign-off does not run.
  Survivor 3 was proved equivalent on the rotator alone. Survivor 103 is
  not proved: two whole-block runs of the equivalence checker ended
  without an answer (`runs/runs.rst`, section 17).
- DRC is judged on the windows that sign-off draws (87 of 435 in W6).
- The IR figure assumes the chip's bump array of the specification,
  section 6.5; the top must place the block on it.
- The scan shift simulation is zero-delay; shift timing rests on static
  timing. Capture is not simulated.
- The event and clear coincidence test rests on reads and clears being
  taken in the same cycle of the handshake, and aims only at DONE from an
  empty occasion (`tb/README.rst`, section 6).
- Only 15 lanes is laid out. The 6-lane run passed one case outside CI.
- The EVICT coincidence test aims only at a replacement that is an
  occasion's first hit beat, with an empty report queue, and rests on the
  same read-and-clear assumption as the DONE case. No mutant of sign-off's
  draw fell in the EVICT logic; ten broken copies of the patched RTL stand
  as its evidence (`tb/README.rst` of the patched copy, section 9).
- The ECO's gates take shared terms from the gates of bit 2 of the
  release netlist; the stage stops if those gates are not of the expected
  kind, so it serves release 1.0's database only.
- Release 1.2's `record` rows come from two `--record --only` runs (W9),
  not from a whole run.
- Release 1.2's setup margin at SS is +13.3 ps. Its worst path is a
  multiplier stage in lane 14, not a loop.
- The bound on `scan_en` into `pclk` in `constraints/flow_1536.sdc` is a
  layout constraint only. Sign-off holds `scan_en` low in `func` and times
  it at 10 ns in `shift`, where both clocks are alike.
- At 12.5 `clk` periods a `pclk` period the timer reports that the clocks
  have no common period in reach; every crossing is bounded by
  `set_max_delay` of one `clk` period, so no crossing rests on that
  relation.
- The SRAM power figures at 1,536 MHz are the requirements' per-read
  estimates scaled with the clock, and stay estimates.
- signoff/pending is empty: no locked limit of either grade was found to
  misstate the requirements, and no check of release 1.2 or 1.3 missed.

## Building and testing

The project needs the `signoff` command installed on the machine; it is the
project's sign-off and is not part of this repository. The design tools and
their versions are listed in [tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-test and address-map check, the
sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the four-state reset check, the clock-gate activity check,
synthesis and the layout flow at full size through detailed routing and
the ECO stage, the floorplan and scan check, the router and slack gate
against `signoff/pending`, the scan shift simulation of the routed
netlist, the early sign-off on the placed design, and the equivalence of
the routed netlist with the RTL, and then release 1.1: the patched copy
and its synthesis, the ECO stage at full size with its floorplan, router
and slack gate, the ECO configuration's function checks and the
equivalence of the ECO netlist with the patched RTL, and then release 1.2:
the grade's synthesis and flow at full size through detailed routing and
the ECO stage, its floorplan and scan check, router and slack gate,
`signoff run --early` on its placed database, its `lock`, `design` and
`bench` checks, and equivalence of its routed netlist with the patched
RTL, and then release 1.3: the ECO stage on the grade's routed layout
with its router gate, the `lock`, `design`, `bench` and `slack` checks
of `signoff/coltsfoot_spares.toml`, the pool check and its four broken
copies (`make spare-pool-faults`), and equivalence of the ECO netlist
with its patched RTL, and then release 1.3.1: the metal stage on release
1.3's layout with its router gate and the comparison of every start net
(`make metal1-wires`), the `lock`, `design`, `bench`, `frozen` and
`slack` checks of `signoff/coltsfoot_metal1.toml`, the pool check with
the used list and its fault copies, the `evicted` and `revision` bench
runs on the metal netlist and on a fault copy that must fail, and
equivalence of the metal netlist with its patched RTL. Releases 1.0 and
1.1 run in one half of `make -j 2`, releases 1.2, 1.3 and 1.3.1 in the
other. In that half, once release 1.3's layout is built, release 1.3's
checks and release 1.3.1's metal stage run side by side, and the metal
stage's checks run in two halves side by side (the partial sign-off run
beside the pool, bench and equivalence steps). The last line counts the
steps that ran.

CI is over its 30-minute aim. On a clean clone of 8f65e2b with an empty
HOME it ended "13 steps passed" in 3,114 s (52 min), on a machine that
two layout builds and two sign-off runs loaded to 20 to 30 runnable
threads on 15 cores (`runs/runs.rst`, section 32). In that run release
1.2 took 9 min and release 1.3's stage 9 min; then release 1.3's checks
(16 min) and release 1.3.1's metal stage (26 min) ran side by side, and
the metal stage's checks took 5 min; the other half ended after 45 min.
The open router's step of the metal stage set the time: 25.5 min there,
13.6 min on the quieter machine of the c76a1f9 run, because its detailed
routing runs to its iteration limit with 5 violations left, which the
repair pass then clears. Earlier emulations, with the three releases of
that half one after another: 2,956 s (2b2e5fe) and 2,776 s (c76a1f9),
each beside a whole sign-off run. On a quiet machine the half would take
about 9 + 7 + 14 + 5 = 35 min: that figure adds up step times of
different runs, and no quiet run of 8f65e2b was made.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | one database a stage in `build/pnr/` |
| `make gds`, `make picture` | GDS and layout picture |
| `make views`, `make views-commit` | hand-off views in `build/pnr/views/`, and the committed LEF and Liberty renewed from them |
| `make signoff` | GDS and views, a whole `signoff run signoff/coltsfoot.toml` (options in `SIGNOFF_ARGS`), the project's own checks, then the same for release 1.1 (`make eco-signoff`), release 1.2 (`make g1536-signoff`), release 1.3 (`make spares-signoff`) and release 1.3.1 (`make metal1-signoff`) |
| `make spares-source`, `make spares-synth`, `make spares-stage`, `make spares-bounds` | release 1.3's patched copy and its synthesis, the ECO on release 1.2's routed layout in `build/spares/pnr/`, and the change bounds from the patch's gate count and the pool's plan |
| `make spares-gds`, `make spares-views`, `make spares-views-commit`, `make spares-picture` | release 1.3's GDS, views, committed Liberty and layout picture |
| `make spares-checks`, `make spare-pool-check`, `make ci-spares`, `make spares-trial` | the own checks and the pool check on release 1.3's layout, its CI steps, and the metal-only trial in `build/trial/` |
| `make metal1-source`, `make metal1-synth`, `make metal1-stage`, `make metal1-bounds`, `make metal1-cases` | release 1.3.1's patched copy, its synthesis (the equivalence reference), the metal stage on release 1.3's layout in `build/metal1/pnr/`, the generated goals and the cases |
| `make metal1-gds`, `make metal1-views`, `make metal1-views-commit`, `make metal1-picture`, `make metal1-masks` | release 1.3.1's GDS, views, committed Liberty, layout picture, and the GDS layers that differ from release 1.3 |
| `make metal1-wires`, `make metal1-timing`, `make metal1-timer-compare` | every start net and component against release 1.3; the new paths at the stage's timer; the stage's timer with sign-off's parasitics |
| `make metal1-checks`, `make metal1-pool-check`, `make metal1-gate-bench`, `make metal1-equiv`, `make ci-metal1` | the own checks on release 1.3.1's layout, the pool check with the used list, the bench on the metal netlist, equivalence, and its CI steps; each has a fault target (`-faults`, `-fault`) |
| `make gate-bench` | the bench's runs on a routed netlist, zero-delay |
| `make g1536-TARGET` | any target on the 1,536 MHz grade (release 1.2) in `build/g1536/`: `g1536-synth`, `g1536-eco`, `g1536-gds`, `g1536-views`, `g1536-views-commit`, `g1536-own-checks`, `g1536-signoff`, `g1536-ci-grade` |
| `make port-report` | worst setup slack of each `clk` port group at SS, with the delay inside the block |
| `make eco-source`, `make eco-synth`, `make eco-bounds` | release 1.1's patched copy, its synthesis, and the ECO's change bounds from the patch's gate count |
| `make eco-stage`, `make eco-gds`, `make eco-views` | the ECO on release 1.0's routed database, its GDS and views in `build/eco/pnr/` |
| `make eco-checks`, `make ci-eco` | the own checks on the ECO layout; the ECO's CI steps |
| `make own-checks` | floorplan and scan check, cell count, clock report, scan-enable report, loop report, port report, scan shift simulation, four-state reset check, clock-gate activity, random starts, bump feed points |
| `make bench`, `make xcheck`, `make scan-shift`, `make gate-activity`, `make random-starts` | one bench run, the four-state reset check, the scan shift simulation, the clock-gate activity check, the runs from eight random start states |
| `make early` | constraints and taps on the placed design |

`build/` is not committed. Every result can be rebuilt from a clean
checkout with the installed tools.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | release 1.1's RTL, model and testbench patches and the patched copy's design description (the grade's is `design_1536.json` at the top), and release 1.3's REVISION patches (its design description is `design_spares.json`) |
| `sim/` | overwrite models of the two SRAM macros, used by every simulation |
| `tb/` | self-checking testbench, the clock-gate activity and four-state checks, and the test plan |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated cases and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the layout's own (`flow.sdc`); the 1,536 MHz grade's `func_1536.sdc` and `flow_1536.sdc` |
| `flow/` | layout scripts by stage, their settings (the grade's in `config_1536.mk`), the view rules, the ECO, grade and release 1.3 make includes, and release 1.3's ECO, held-wiring and trial scripts |
| `scripts/` | floorplan check, flow gate, cell count, clock, scan-enable, loop and port reports, scan shift simulation, bump feed points, LEF outline and check, pin table, picture and GDS merge, ECO bounds, DEF splice and the spare pool check |
| `views/` | generated LEF and Liberty views of release 1.0, and the Liberty of releases 1.1 to 1.3 in `views/release_1_1/`, `views/release_1_2/` and `views/release_1_3/` |
| `tools/` | command lines of the design tools and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | table and records of the runs, loop report, layout picture |
