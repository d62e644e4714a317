# Coltsfoot-CLI

Coltsfoot-CLI is the UE-to-UE cross-link interference search engine of a 5G
handset modem. In each dynamic-TDD measurement occasion it searches one
received SRS symbol over 4 comb offsets, 30 sequence groups, 12 cyclic
shifts and 120 delay bins, and reports every detection on a 64-bit
AXI4-Stream. It is closed as one flat ASAP7 hard macro, `coltsfoot`, at
1,474.56 MHz (678.168 ps at SS, 0.63 V, 100 C), with 15 correlation lanes
and 16 SRAM macros.

The whole sign-off run W5 on the routed layout L12 ended **SIGNOFF
PASS** (`runs/signoff_w5.rst`), with `signoff/pending` empty. Its DRC ran
the deck on 87 of the die's 435 windows, and the figures that rest on the
SRAMs' typical-only views are estimates. The table below gives each
target against its measured figure.

![Layout](runs/layout.png)

## Targets and measured results

Each figure names the run that gave it (`runs/runs.rst` lists the runs,
`runs/signoff_w5.rst` the whole sign-off run). Layout L12 is built from
commit 739901e and W5 ran on it at commit fa0d371; RTL freeze is at commit
d97fb34.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV | 678.168 ps, setup slack >= 0 | +17.1 ps at SS in func; +111.6 ps at TT, +161.0 ps at FF | W5 (sign-off) |
| hold at SS and FF | >= 0 | +9.6 ps at FF, +20.7 ps at TT, +32.6 ps at SS in func | W5 (sign-off) |
| scan shift at 100 MHz | setup and hold >= 0 | setup +4.33 ns at SS, hold +9.6 ps at FF | W5 (sign-off) |
| cycles per comb offset | <= 14,400 x passes + 900 | 28,862 at 2 passes (62 over) | W5, bench `workload` |
| lanes | 6 to 15 | 15 | W5, bench `workload` |
| synthesized cells | about 80,000 placed | 72,208 | S6 |
| placed cells | about 80,000 | 82,708 after routing and repair | L12 |
| starting utilization of the L core | 63% | 63.3% at the floorplan, 66.9% after routing | L12, `scripts/floorplan_check.py` |
| outline | fixed at RTL freeze | 289.44 x 144.72 um, notch 144.72 x 72.36 um | L12, W5 goals |
| SLVT share | at most 25% of cells | 17.5% synthesized, 9.5% routed | S6, L12, `scripts/count_cells.py` |
| clock gating throughout | every unit and SRAM, 95% of flip-flops | 790 gates, 99.9% of 16,698 flip-flops | L12, `scripts/count_cells.py` |
| static IR drop | at most 3% per rail, fed at the bumps | 1.55% VDD, 1.58% VSS (11.1 mV), bumps at 43.2 um | W5 (sign-off) |
| power at TT, workload | estimate 160 mW | 105.6 mW, of which SRAMs 78.5 mW | W5 (sign-off) |
| routing layers | signals M1 to M7, M8 and M9 supply | M1 pins, wires M2 to M7, M8 and M9 VDD and VSS only | W5, `scripts/floorplan_check.py` |
| scan | 16 chains, balanced within 5% | 16 chains of 1,043 to 1,044 flip-flops (0.1%), all shift in simulation | L12, `scripts/scan_shift.py` |
| accumulator and window-maximum loops | setup >= 0 at SS, no exception | +20.0 ps (15 loops), +54.2 ps (15 loops) | L12, `scripts/loop_report.tcl` |
| clock tree | one tree a clock, skew bounded | clk 291 ps mean at SS, registers within 30.7 ps, SRAMs +17 to +71 ps | L12, `scripts/clock_report.tcl` |
| control outputs after reset | never unknown | none unknown in four states | `make xcheck` |
| coverage and mutants | 90% of lines and branches | lines 99.8%, branches 99.6%; mutants 93.3% | W5 (sign-off) |
| DRC | no class beyond a stock block's | 0 beyond the stock classes (87 of 435 windows) | W5 (sign-off) |

The SRAM timing and power views are typical-only abstracts, so every
figure that rests on them (paths into and out of the macros, power and IR
drop) is an estimate. Flat timing across a hierarchy does not apply: the
block is one flat level.

## Open items and weaknesses

- Four mutants survive the bench (a partial-sum bit that is always 0,
  two clock gates held open, a tag that is read only with its own beat).
  None changes the ports; three of the four arguments rest on reading the
  RTL and on passing runs of mutated copies (`runs/runs.rst`, section 10).
- DRC is judged on the windows that sign-off draws (87 of 435 in W5).
- The IR figure assumes the chip's bump array of the specification,
  section 6.5; the top must place the block on it.
- The scan shift simulation is zero-delay; shift timing rests on static
  timing. Capture is not simulated.
- From some random start states (not those of the sign-off runs), RTL
  assertions in the power unit and the sweep see random operands before
  the first clock edge of the reset (`tb/README.rst`, section 3).
- An event and a W1C clear of its interrupt class in one `clk` cycle
  cannot be aimed at from the ports and are not tested.

## Building and testing

The project needs the `signoff` command installed on the machine; it is the
project's sign-off and is not part of this repository. The design tools and
their versions are listed in [tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-test and address-map check, the
sign-off command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the four-state reset check, synthesis and the layout flow at
full size through detailed routing and the ECO stage, the floorplan and
scan check, the router and slack gate against `signoff/pending`, the scan
shift simulation of the routed netlist, the early sign-off on the placed
design, and the equivalence of the routed netlist with the RTL.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | one database a stage in `build/pnr/` |
| `make gds`, `make picture`, `make views` | GDS, layout picture, LEF and Liberty views |
| `make signoff` | GDS and views, a whole `signoff run signoff/coltsfoot.toml`, then the project's own checks |
| `make own-checks` | floorplan and scan check, cell count, clock report, loop report, scan shift simulation, four-state reset check, bump feed points |
| `make bench`, `make xcheck`, `make scan-shift` | one bench run, the four-state reset check, the scan shift simulation |
| `make early` | constraints and taps on the placed design |

`build/` is not committed. Every result can be rebuilt from a clean
checkout with the installed tools.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | overwrite models of the two SRAM macros, used by every simulation |
| `tb/` | self-checking testbench and its test plan |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated cases and inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the layout's own (`flow.sdc`) |
| `flow/` | layout scripts by stage and their settings |
| `scripts/` | floorplan check, flow gate, cell count, clock and loop reports, scan shift simulation, bump feed points, picture and GDS merge |
| `tools/` | command lines of the design tools and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | table and records of the runs, layout picture |

