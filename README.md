# Coltsfoot-CLI

Coltsfoot-CLI is the UE-to-UE cross-link interference search engine of a 5G
handset modem. In each dynamic-TDD measurement occasion it searches one
received SRS symbol over 4 comb offsets, 30 sequence groups, 12 cyclic
shifts and 120 delay bins, and reports every detection on a 64-bit
AXI4-Stream. It is closed as one flat ASAP7 hard macro, `coltsfoot`, at
1,474.56 MHz (678.168 ps at SS, 0.63 V, 100 C), and in a second grade at
1,536 MHz (651.042 ps), with 15 correlation lanes and 16 SRAM macros.

Release 1.3 (commit RELEASE_COMMIT) is release 1.2 with a pool of 2,020
spare cells in 101 groups and the read-only REVISION register at 0x0020
(0x0000_1300), made as an ECO on release 1.2's routed layout G3 so that
later fixes can be made in metal only. Its release run R4 (`make
spares-signoff SIGNOFF_ARGS=--release`, which runs `signoff run
signoff/coltsfoot_spares.toml --release` and the own checks,
`runs/release_1_3.rst`) ended RELEASE_VERDICT. Its section below gives the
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

RELEASE_TABLE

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
| releases 1.0 and 1.1 | W8, `make signoff` on a clean clone of 59276bd: SIGNOFF PASS 30 and 31 passed, own checks all pass; later rebuilds equal W8's byte for byte |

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
| synthesized cells | the machine's fit, 110,000 | 71,803 (sign-off counts 71,507 logic cells) | 72,241 | S8, W9 |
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
- No single `make signoff` rebuilt and signed off all three releases at
  one commit. W8 ran it on commit 59276bd, before the grade, and passed
  releases 1.0 and 1.1 with their own checks; R3 ran the grade's half
  (`make g1536-signoff`) on commit 100a274. Between them the shared
  constraints, synthesis script and pin script changed; the main tree's
  rebuilds of release 1.0 (netlist, routed DEF and netlist) and of
  release 1.1's ECO (synthesis, routed DEF) equal W8's byte for byte, but
  their sign-off was not run again after the change.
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
  misstate the requirements, and no check of release 1.2 missed.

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
RTL. On a clean clone with an empty HOME it took 1,564 s (26 min) with a
whole sign-off run beside it.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | one database a stage in `build/pnr/` |
| `make gds`, `make picture` | GDS and layout picture |
| `make views`, `make views-commit` | hand-off views in `build/pnr/views/`, and the committed LEF and Liberty renewed from them |
| `make signoff` | GDS and views, a whole `signoff run signoff/coltsfoot.toml` (options in `SIGNOFF_ARGS`), the project's own checks, then the same for release 1.1 (`make eco-signoff`) and release 1.2 (`make g1536-signoff`) |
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
| `eco/` | release 1.1's RTL, model and testbench patches and the patched copy's design description (the grade's is `design_1536.json` at the top) |
| `sim/` | overwrite models of the two SRAM macros, used by every simulation |
| `tb/` | self-checking testbench, the clock-gate activity and four-state checks, and the test plan |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated cases and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the layout's own (`flow.sdc`); the 1,536 MHz grade's `func_1536.sdc` and `flow_1536.sdc` |
| `flow/` | layout scripts by stage, their settings (the grade's in `config_1536.mk`), the view rules, the ECO and grade make includes |
| `scripts/` | floorplan check, flow gate, cell count, clock, scan-enable, loop and port reports, scan shift simulation, bump feed points, LEF outline and check, pin table, picture and GDS merge |
| `views/` | generated LEF and Liberty views of release 1.0, and the Liberty of releases 1.1 and 1.2 in `views/release_1_1/` and `views/release_1_2/` |
| `tools/` | command lines of the design tools and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | table and records of the runs, loop report, layout picture |
