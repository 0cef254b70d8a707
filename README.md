# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Routed layout of run R15 from its database: standard cells coloured by unit, the six SRAM macros and the signal pins, with the legend in the north-east notch](runs/r15_final.png)

## Targets and results

Status: **not signed off.** Run R15 is `make signoff` from a clean checkout
of the frozen RTL (commit b8f8ac5) with the flow of commit aa9b0dc (its
stages before the clock tree ran at 55ecb8b with the same inputs; run
record R15, section 1). The router ended with no marker, and the block
passes routing, DRC, LVS, the grid, IR drop, clocks (port register skew
20.8 ps against 47.2, where R13 had 69.4), rtl, equiv, crossings and every own
script. Its whole `signoff run` gave SIGNOFF FAIL: electrical failed on two
pins of one net 18.8 ps over the slew limit at SS, and clocks on its
pending row, which R15 no longer needs. With the pending rows brought up to
date, a second whole `signoff run --record` on the same database gave
**SIGNOFF OPEN**: 25 checks pass, and slack (hold on one scan input path,
up to 7.2 ps) and electrical (two pins of one net) are open, each listed
in `signoff/pending` with its figure. The figures
below come from these two runs, which judged one database. Release 1.0
has not been made (see the open items).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, mode `func` | 943 ps | setup +1.1 ps (sign-off, own extraction, 5% OCV); TT +169.9 ps, FF +231.3 ps | R15 |
| Hold at SS, TT and FF | non-negative | -2.8, -4.4 and -7.2 ps on 1 endpoint, from `scan_in[0]` to the first flop of chain 0 | R15 |
| Mode `shift` | non-negative | setup +261.2 ps at SS; hold as in `func` | R15 |
| Clock skew over flops and SRAMs at SS | (none given) | 85.7 ps (`make clock-report`), insertion 330.5 to 416.2 ps; 54.7 ps at FF | R15 |
| Port register skew | 47.2 ps | 20.8 ps at SS, 15.4 at TT, 12.2 at FF, 0 of 555 port registers over | R15 |
| Clock slew at TT | 60 ps | 48.0 ps | R15 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 2 pins of one net over the 320 ps slew limit at SS (338.8 ps); capacitance and port buffers pass | R15 |
| Power at the workload | (none given) | 95.8 mW at TT, 27.1 mW of it the SRAMs' estimate | R15 |
| Static IR drop | 3% of the supply | 1.40% (9.8 mV), fed along the M9 pin straps | R15 |
| Routing | no marker, open or short | 0 markers after 7 router passes; sign-off's own check passes | R15 |
| DRC | no class beyond a stock block's | 0 (66,864 stock markers) | R15 |
| LVS and grid | clean | pass | R15 |
| Equivalence, rtl, crossings, antennas | pass | pass (the kit has no antenna rules) | R15 |
| Gate-level bench | every run bit-exact | 22 of 22 items | R15 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | R15 |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | R15 |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | R15 |
| Mutants | 85% of 30, and 70% of 20 in control | 93.3% and 85.0%; the survivors are discussed in the testbench description, section 6 | R15 |
| Coverage | 90% of lines and branches | 100% and 100% | R15 |
| Size | about 50,000 placed cells | 157,236 synthesized, 162,124 in the routed block without fill | R15 |
| Outline | at most 68,800 um2 | 68,797 um2 (331.776 x 207.360 um box of the L), 50.4% of the L used (floorplan check) | R15 |
| Path groups `broadcast` and `stall` at SS and FF | non-negative | SS: broadcast +387.9 ps setup, +35.1 ps hold; stall +28.6 and +68.7 ps. FF: broadcast +492.9 and +11.5 ps; stall +395.4 and +30.8 ps (sign-off's SPEF) | R15 |
| SLVT share | at most 32% of cells | 6.19% of 162,096 cells | R15 |
| Scan shift through 16 chains | every bit | passed on the routed block, 16 chains, 22,036 flops | R15 |
| Four-state reset simulation | no control output X after reset | passed on the routed block's netlist | R15 |
| CI | 20 minutes | 20.2 minutes (1,213 s) for the landing of commit 8e59723, on CI's own run of `.ci/run`; 23.2 minutes for `.ci/run` from a fresh clone of commit da1d0c4 on the 15 cores with an empty HOME | CI |

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros; the sign-off command counts 156,543), its
placement 151,733 logic cells (runs R09 and R10), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

## Open items

- Hold misses by 2.8, 4.4 and 7.2 ps at SS, TT and FF on one endpoint, the
  short path from `scan_in[0]` through its port buffer to the SI pin of
  `u_chan.gen_lane[3].u_lane.acc_q[60]`, the first flop of chain 0 (R15).
  The flow's repair at global route saw it 15 ps clear, because the flow
  keeps the input delays' reference register that it chose at the tree
  stage, while sign-off chooses it again on its own extraction (run record
  R15, section 6). Reading the constraints again at each repair stage, and
  a delay cell on each scan input's data path (the shift mode has 261 ps
  of setup to spare at SS), are the next fixes; both need a new tree stage
  and routing, and have not been run. The routed ECO's hold repair stays
  off after R13's three DRT-1231 stops (run record R13, section 5).
- Two pins of one net are 18.8 ps over the 320 ps slew limit at SS: a
  55 um net from the AOI211x1 `_274075_` (R15, run record section 6). The
  flow's repair at global route saw it within its limit, and no routed
  repair runs while the ECO's repair is off.
- Port register skew, open since R10, passes in R15 (20.8 ps against
  47.2): the SRAMs' clock pins hang on buffers of their own, and port
  registers outside -30 to +15 ps of the mean move onto nearby clock nets
  after the tree (run record R15, section 3).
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
  CI's own run of `.ci/run` for commit 8e59723 passed in 20.2 minutes
  (1,213 s), against the 20 aimed at, and `.ci/run` from a fresh clone of
  commit da1d0c4 on the 15 cores passed in 23.2 minutes; from a fresh
  clone it took 28.6 minutes with 4 threads beside run R13 (run record
  R14).
- `make handoff` built every view from R15's database, and `make
  handoff-check` read them back (run record R15, section 8). The LEF
  check passes (no shape in the notch since the strips along its edges are
  obstructed), and the SDC of each mode reads clean with the netlist and
  SPEF. The timing views match the block on every input arc, but their
  outputs differ by more than 1 ps on 173 arcs at SS and 169 at FF, up to
  26.1 ps early at SS on `scan_out[3]`, since `write_timing_model` leaves
  out the wire from the driver to the port; nor can they carry an output's
  earliest change, so hold on outputs at the chip needs the netlist and
  SPEF.
- Release 1.0 is not made: it needs a `make signoff` from a clean clone of
  the release commit after the documents follow the closing run (about
  three and a half hours on this machine), which has not been run.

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
