# Coltsfoot-CLI

Coltsfoot-CLI is the UE-to-UE cross-link interference search engine of a 5G
handset modem. In each dynamic-TDD measurement occasion it searches one
received SRS symbol over 4 comb offsets, 30 sequence groups, 12 cyclic
shifts and 120 delay bins, and reports every detection on a 64-bit
AXI4-Stream. It is closed as one flat ASAP7 hard macro, `coltsfoot`, at
1,474.56 MHz (678.168 ps at SS, 0.63 V, 100 C), with 15 correlation lanes
and 16 SRAM macros.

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
build and check release 1.1, `make signoff` runs both releases' sign-off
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
- signoff/pending is empty.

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
equivalence of the ECO netlist with the patched RTL.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | one database a stage in `build/pnr/` |
| `make gds`, `make picture` | GDS and layout picture |
| `make views`, `make views-commit` | hand-off views in `build/pnr/views/`, and the committed LEF and Liberty renewed from them |
| `make signoff` | GDS and views, a whole `signoff run signoff/coltsfoot.toml` (options in `SIGNOFF_ARGS`), the project's own checks, then the same for release 1.1 (`make eco-signoff`) |
| `make eco-source`, `make eco-synth`, `make eco-bounds` | release 1.1's patched copy, its synthesis, and the ECO's change bounds from the patch's gate count |
| `make eco-stage`, `make eco-gds`, `make eco-views` | the ECO on release 1.0's routed database, its GDS and views in `build/eco/pnr/` |
| `make eco-checks`, `make ci-eco` | the own checks on the ECO layout; the ECO's CI steps |
| `make own-checks` | floorplan and scan check, cell count, clock report, scan-enable report, loop report, scan shift simulation, four-state reset check, clock-gate activity, random starts, bump feed points |
| `make bench`, `make xcheck`, `make scan-shift`, `make gate-activity`, `make random-starts` | one bench run, the four-state reset check, the scan shift simulation, the clock-gate activity check, the runs from eight random start states |
| `make early` | constraints and taps on the placed design |

`build/` is not committed. Every result can be rebuilt from a clean
checkout with the installed tools.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | release 1.1's RTL, model and testbench patches and the patched copy's design description |
| `sim/` | overwrite models of the two SRAM macros, used by every simulation |
| `tb/` | self-checking testbench, the clock-gate activity and four-state checks, and the test plan |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated cases and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the layout's own (`flow.sdc`) |
| `flow/` | layout scripts by stage, their settings and the view rules |
| `scripts/` | floorplan check, flow gate, cell count, clock, scan-enable and loop reports, scan shift simulation, bump feed points, LEF outline and check, pin table, picture and GDS merge |
| `views/` | generated LEF and Liberty views of release 1.0, and release 1.1's Liberty in `views/release_1_1/` |
| `tools/` | command lines of the design tools and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | table and records of the runs, loop report, layout picture |
