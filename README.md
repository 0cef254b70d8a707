# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Routed layout of run R10 from its database: standard cells coloured by unit, the six SRAM macros and the signal pins, with the legend in the north-east notch](runs/r10_final.png)

## Targets and results

Status: **not signed off.** The frozen RTL (commit b8f8ac5) has been
routed and streamed at full size (run R10), and whole `signoff run`s in
both modes were made on it. The last gave SIGNOFF OPEN: 20 checks pass,
and rtl, grid, routing, ir, drc, lvs, slack, clocks and electrical are
open, each listed in `signoff/pending` with its figure. The R10 database was built with the flow of commit 64739a8.
The flow on main has since changed in three places that R10 did not run:
the power grid (M7 straps), the clock tree of run R11 and the routed ECO
stage. Run R12 carried the first two to global routing only. The bench
figures come from the whole run on R10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, mode `func` | 943 ps | setup -32.8 ps, TNS -0.24 ns, 34 of 44,968 endpoints (sign-off, own extraction, 5% OCV); -41.4 ps at global route with the R11 tree | R10, R12 |
| Hold at SS, TT and FF | non-negative | -69.6, -60.4 and -53.8 ps (703, 1,188 and 1,960 endpoints, most on scan inputs); -5.9 ps at SS and -7.6 ps at FF at global route with the R11 tree | R10, R12 |
| Mode `shift` | non-negative | -2.58 ns from `scan_in[15]` and -2.22 ns to `scan_out[15]`; the rest meets setup | R10 |
| Clock skew over flops and SRAMs at SS | (none given) | 136.8 ps routed (`make clock-report`); 65.7 ps at global route with the R11 tree | R10, R12 |
| Port register skew at SS | 47.2 ps | 53.8 ps, 13 of 555 port registers over | R10 |
| Clock slew at TT | 60 ps | 69.6 ps at 29 of 22,047 clock pins | R10 |
| Slew and capacitance | Liberty and SDC limits | 148 pins over 320 ps at SS (worst 610 ps), one pin 0.3 fF over | R10 |
| Power at the workload | (none given) | 102.9 mW at TT, 27.1 mW of it the SRAMs' estimate | R10 |
| Static IR drop | 3% of the supply | not computed: VDD was cut off from its M8 and M9 pins (fixed on main, not yet routed). The grid is fed at its M9 pin straps, the sign-off command's default for a block, because chip integration joins the block's grid there from above | R10 |
| Routing | no marker, open or short | 1,815 markers and 102 shorts after three router passes | R10 |
| DRC | no class beyond a stock block's | 268 markers in 8 rules, on 143 of 714 windows | R10 |
| LVS | clean | 56 shorts, and VDD open from its pins | R10 |
| Equivalence, gate-level bench, antennas | pass | pass (the kit has no antenna rules) | R10 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | R10 |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | R10 |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | R10 |
| Mutants | 85% of 30, and 70% of 20 in control | pass, five survivors argued equivalent in the testbench description, section 6 | R10 |
| Coverage | 90% of lines and branches | 100% and 100% | R10 |
| Size | about 50,000 placed cells | 156,543 synthesized, 169,200 in the routed block without fill | R10 |
| Starting utilization of the L | 52% | 50.3% of a 331.776 x 207.360 um L at the floorplan | R10 |
| Path groups `broadcast` and `stall` at SS and FF | non-negative | setup +356.6 ps (broadcast) and +26.5 ps (stall); hold -24.5 ps for broadcast on scan inputs at SS and FF, +39.5 ps for stall at FF | R10 |
| SLVT share | at most 32% of cells | 6.53% of 169,200 cells | R10 |
| Scan shift through 16 chains | every bit | passed on the routed block, 22,037 flops | R10 |
| Four-state reset simulation | no control output X after reset | passed on the routed block's netlist | R10 |

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros; the sign-off command counts 156,543), its
placement 151,733 logic cells (runs R09 and R10), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

## Open items

- The design is about three times the plan's 50,000 cells (run record R01);
  11 lanes is the count nearest the target and is the planned size.
- The power grid of R10 had no via stack between M6 and M8, because pdngen
  dropped every M5-to-M8 stack without a warning where the other net's M6
  strap lay under the M8 strap. VDD and VSS were cut off from their M8 and
  M9 pins, which failed the grid and LVS checks and left IR drop
  uncomputed. M7 straps now join M6 to M8, and `check_power_grid` passes
  on the placed design (R12), but the block has not been routed in detail
  with them.
- Hold misses 1,960 endpoints at FF after routing (R10), most on scan
  inputs between flops under different clock gates. The tree of run R11
  (gate copies beside their flop clusters, chains stitched by clock leaf
  after the tree) cut the hold buffers at the tree from 12,634 to 5,228,
  and at global route (R12) it leaves 9 hold endpoints at FF (-7.6 ps)
  against 2,196 in R09, with 65.7 ps of skew at SS. It has not been routed
  in detail. The routed ECO stage (`make eco`) repairs setup by sizing and hold by
  buffers on the finished block. It ran on the flow's own small example,
  not on this block.
- Detailed routing needs about 40 minutes and 47 GB a pass at 12 threads,
  so the flow stops after three passes, which left 1,815 markers and 102
  shorts (R10). Most lie on M2 (end-of-line rules).
- Mode `shift` misses setup by 2.6 ns at `scan_in[15]` and 2.2 ns at
  `scan_out[15]`, the `reg_clk` chain's ports, and `scan_out[15]` is read
  from a `reg_clk` flop while `func.sdc` times it on `clk` (listed as a
  crossing with its reason, not verified by the command).
- The sign-off check `rtl` left 1,306 registers unproved against the RTL
  on R10. Synthesis had widened the words of 37 register arrays, so their
  flops took the names of other entries (`magnitude_q[0][16]` for the
  RTL's `magnitude_q[1][0]`) and the check paired them wrongly.
  `flow/synth_canonicalize.tcl` now maps the arrays to flops entry by
  entry, and `rtl` passes on a netlist synthesized with it and taken
  through the clock tree (run record "Register names and the rtl check").
  The routed block still carries the old names.
- `make finish` stops in the flow's own drop analysis while the grid is
  cut off (PSM-0069). For R10 the GDS was streamed by the flow's `do-gds`
  step by hand after that stop.
- At 11 lanes a subband whose last correlation batch has 9 or 10 eligible
  sequences waits 1 or 2 cycles for the detector, so that case takes 961 or
  962 cycles (block specification, section 8). The workload meets 960.
- Scan shift and the four-state reset simulation are zero-delay (gate-level
  checks, sections 2 and 3).
- The flow runs ABC with its speed script despite `SYNTH_ARGS = -noabc`, and
  ABC relaxes every cone towards the slowest one (run record R07).
- `make ci` stops at global placement and runs the tests beside the flow.
  From a fresh clone it took 28.6 minutes with 4 threads, beside run R13 on
  the same machine (run record R14), against the 20 aimed at. Synthesis
  (9.0 minutes) and global placement (13.6) on 2 threads set that time. It
  has not been timed on CI's own 15 cores.
- The hand-off views of R10 read back with two faults (run record R10
  hand-off views). R10's router left wires up to 0.059 um inside the notch,
  in the 0.1 um strip that the floorplan's notch obstruction leaves free, and
  seven wires closer than spacing to pins. The timing views' clock-to-output
  leaves out the wire from the driver to the port, 18.3 ps early at SS and
  24.1 ps at FF, and cannot carry an output's earliest change, so hold at the
  chip on outputs needs the netlist and SPEF. `make handoff-check` fails on
  both until they are fixed.

## Use

The project needs the machine's `signoff` command (its sign-off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD, OpenSTA (`sta`),
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout's Python module in
`$PYTHON_EXE`, and Python 3 with pytest. Detailed routing of the block
needs about 48 GB, so a machine of 47 GB needs a swap file.

| Command | What it does |
|---|---|
| `make test` | Model tests, vector check, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place` | The flow to a placed database under `build/icov/` |
| `make global-place` | The flow to global placement as CI runs it, in flow variant `base_gp`, to `build/icov/global_placed.odb` |
| `make cts route finish` | Scan chains and clock tree, routing, and the final database with its GDS |
| `make eco` | Setup and hold repair on the finished block, routed again and streamed as flow variant `base_eco` |
| `make signoff` | The whole `signoff run` on the block after its ECO, then every own check; fails at the end on any miss |
| `make handoff` | For the chip: GDS and LEF abstract of the L, a Liberty timing view and SPEF at SS, TT and FF, the netlist, and one SDC for each mode with its clock references resolved, under `build/icov/handoff/` |
| `make handoff-check` | Reads each view back: the LEF against the GDS, the timing views against the netlist and SPEF at SS and FF, and the netlist, SPEF and each SDC in OpenSTA |
| `make handoff-check-faults` | The same checks on broken views, which must fail |
| `make picture-final` | The layout picture of the final block: cells coloured by unit, macros and pins |
| `make clock-report`, `make path-groups` | Insertion delay and skew by sink group, and the slack of `broadcast` and `stall`, at SS and FF |
| `make size` | Recomputes the outline from the synthesized area |
| `make check-port-reset` | Fails on any path from a reset pin to a handshake output without a clock edge |
| `make check-floorplan` | Holds the placed design (`PLACED_ODB`) to the floorplan and scan targets; with `PLACED_STAGE=global` it legalizes a globally placed one in memory first |
| `make check-names` | Fails on a net of `NAMES_ODB` (the final database by default) that shares an instance's name; `check-names-fault` plants one, which must fail |
| `make vt-share` | SLVT share of the placed cells |
| `make slack-synth`, `make slack-placed` | Worst setup slack at SS by unit, after synthesis or placement |
| `make picture` | The same picture of the placed database |
| `make early` | `signoff run --early` on the placed database (`PLACED_ODB`) |
| `make scan-shift` | Traces the 16 chains of `SCAN_ODB` and shifts a random pattern through them |
| `make reset-check` | Four-state reset simulation of `RESET_NETLIST` |
| `make scan-shift-faults reset-check-fault` | The same checks on broken copies, which must fail |
| `make ci` | What `.ci/run` runs: the test beside the flow to global placement, then the early run beside the reset-path, floorplan and SLVT checks, with threads split from `CI_CORES` (15) |

The test command is `make test`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and the project's SRAM models |
| `model/` | Bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | Generated bench vectors |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | Sizing, floorplan, timing and gate-level checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface specification, integration notes, review record, testbench description and gate-level checks |
| `runs/` | Runs table and run records |
