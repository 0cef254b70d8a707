# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Routed layout of run R13 from its database: standard cells coloured by unit, the six SRAM macros and the signal pins, with the legend in the north-east notch](runs/r13_final.png)

## Targets and results

Status: **not signed off.** Run R13 is `make signoff` from a clean checkout
of the frozen RTL (commit b8f8ac5) with the flow of commit fce931b. The
router ended with no marker, and the block passes routing, DRC, LVS, the
grid, IR drop, electrical, rtl, equiv, crossings and every own script. Its
whole `signoff run` gave SIGNOFF FAIL: gatesim failed on a bench fault at
power-on, and the record still held R10's figures. With the bench fixed
(commit f3425d0), a second whole `signoff run --record` on the same
database gave **SIGNOFF OPEN**: 25 checks pass, and slack (hold, up to
8.6 ps on one scan input path) and clocks (port register skew, 69.4 ps
against 47.2) are open, each listed in `signoff/pending` with its figure.
The figures below come from these two runs, which judged one database.
Release 1.0 has not been made (see the open items).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, mode `func` | 943 ps | setup +7.6 ps (sign-off, own extraction, 5% OCV); TT +123.9 ps, FF +180.9 ps | R13 |
| Hold at SS, TT and FF | non-negative | -5.0, -6.1 and -8.6 ps on 2, 2 and 3 endpoints, all from `scan_in[4]` to one SI pin | R13 |
| Mode `shift` | non-negative | setup +232.9 ps at SS; hold as in `func` | R13 |
| Clock skew over flops and SRAMs at SS | (none given) | 130.7 ps (`make clock-report`), insertion 329.8 to 460.5 ps | R13 |
| Port register skew | 47.2 ps | 69.4 ps at SS at `u_ingress.count_q[2]`, 16 of 553 port registers over | R13 |
| Clock slew at TT | 60 ps | 44.0 ps | R13 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass | R13 |
| Power at the workload | (none given) | 95.9 mW at TT, 27.1 mW of it the SRAMs' estimate | R13 |
| Static IR drop | 3% of the supply | 1.40% (9.8 mV), fed along the M9 pin straps | R13 |
| Routing | no marker, open or short | 0 markers after 7 router passes; sign-off's own check passes | R13 |
| DRC | no class beyond a stock block's | 0 (67,018 stock markers) | R13 |
| LVS and grid | clean | pass | R13 |
| Equivalence, rtl, crossings, antennas | pass | pass (the kit has no antenna rules) | R13 |
| Gate-level bench | every run bit-exact | 22 of 22 items in the second whole run, with the fixed bench; the first run failed the 11 seed-1 runs of the synthesized netlist at the first power-on edges, which the interface specification leaves undefined | R13 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | R13 |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | R13 |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | R13 |
| Mutants | 85% of 30, and 70% of 20 in control | 93.3% and 85.0%; the survivors are discussed in the testbench description, section 6 | R13 |
| Coverage | 90% of lines and branches | 100% and 100% | R13 |
| Size | about 50,000 placed cells | 157,236 synthesized, 163,340 in the routed block without fill | R13 |
| Outline | at most 68,800 um2 | 68,797 um2 (331.776 x 207.360 um box of the L), 50.4% of the L used (floorplan check) | R13 |
| Path groups `broadcast` and `stall` at SS and FF | non-negative | SS: broadcast +529.9 ps setup, +39.2 ps hold; stall +58.5 and +110.0 ps. FF: broadcast +716.7 and +14.3 ps; stall +412.9 and +50.0 ps (sign-off's SPEF) | R13 |
| SLVT share | at most 32% of cells | 6.16% of 163,312 cells | R13 |
| Scan shift through 16 chains | every bit | passed on the routed block, 16 chains, 22,036 flops | R13 |
| Four-state reset simulation | no control output X after reset | passed on the routed block's netlist | R13 |
| CI | 20 minutes | 28.6 minutes from a fresh clone at 4 threads beside R13 (R14); 31 minutes for commit 275f817 at 4 threads beside R13's sign-off | R14 |

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros; the sign-off command counts 156,543), its
placement 151,733 logic cells (runs R09 and R10), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

## Open items

- Hold misses by 5.0 to 8.6 ps on 2 to 3 endpoints at every corner, all on
  the short path from `scan_in[4]` through its port buffer to the first
  flop of chain 4 (R13). The routed ECO's hold repair fixed it in the flow's own
  timing, but the router then stopped three times with DRT-1231 on the SE
  pin of `u_synth.operand_y_q[24]`, a flop the repair had not touched, also
  with the new cells kept two sites away; the cause was not found, so the
  repair is off (`ECO_REPAIR = 0`, run record R13, section 5).
- Port register skew is 69.4 ps at SS against 47.2 ps, at
  `u_ingress.count_q[2]` (16 of 553 port registers over). The tree balances
  flops only to 130.7 ps of skew at SS, and nothing yet places the port
  registers on a balanced part of it.
- Sign-off's gatesim failed in R13's first whole run on the synthesized
  netlist in the 11 runs of seed 1: the bench scored a beat on the first
  clk edge of the power-on reset, which the interface specification
  (section 5) leaves undefined. The bench now skips beats on the first two
  edges of the power-on reset only, a planted stray beat after the release
  still fails it, and gatesim passed 22 of 22 in the second whole run.
- Detailed routing needs about 47 GB a pass at this size, at 8 or 12
  threads alike, so a machine of 48 GB needs a swap file (run record R13,
  section 4.1).
- The design is about three times the plan's 50,000 cells (run record R01);
  11 lanes is the count nearest the target and is the planned size.
- At 11 lanes a subband whose last correlation batch has 9 or 10 eligible
  sequences waits 1 or 2 cycles for the detector, so that case takes 961 or
  962 cycles (block specification, section 8). The workload meets 960.
- Scan shift and the four-state reset simulation are zero-delay (gate-level
  checks, sections 2 and 3).
- The flow runs ABC with its speed script despite `SYNTH_ARGS = -noabc`, and
  ABC relaxes every cone towards the slowest one (run record R07).
- `make ci` stops at global placement and runs the tests beside the flow.
  From a fresh clone it took 28.6 minutes with 4 threads beside run R13
  (run record R14), and 31 minutes for commit 275f817 beside R13's sign-off,
  against the 20 aimed at. It has not been timed on CI's own 15 cores.
- `make handoff` built every view from R13's database, and `make
  handoff-check` read them back (run record R13, section 6). The SDC of
  each mode reads clean with the netlist and SPEF. The LEF check fails on
  router wires in the 0.1 um strip at the notch's edges, which the
  floorplan leaves free to the router, on six layers. The timing views'
  outputs differ from the netlist and SPEF by more than 1 ps on 166 arcs at
  SS and 163 at FF, since `write_timing_model` leaves out the wire from the
  driver to the port (up to 24.1 ps early on R10), and they cannot carry
  an output's earliest change, so hold on outputs at the chip needs the
  netlist and SPEF.
- Release 1.0 is not made: it needs a `make signoff` from a clean clone of
  the release commit after the documents follow the closing run.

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
| `make eco` | The routed ECO stage in flow variant `base_eco`: setup and hold repair with routing of the change (off while `ECO_REPAIR = 0`), fill, net names, final report and GDS |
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
