# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Routed layout of the release run R17 from its database (byte for byte the picture of run R16): standard cells coloured by unit, the six SRAM macros and the signal pins, with the legend in the north-east notch](runs/r16_final.png)

## Targets and results

Status: **signed off.** Release 1.0 is commit a99016a, tagged `v1.0`. Its
release run R17 is `make signoff` at 12 threads from a fresh clone of that
commit, with an empty build folder and an empty HOME, no stage run by
hand: its whole `signoff run` gave **SIGNOFF PASS** (29 checks passed;
rebuilt, frozen, antenna, levels and faults not applicable), and every own
check passed. R17 repeats run R16, the closing run, figure for figure
(run record R17). The figures below are R17's; R16 gave the same.
`signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, mode `func` | 943 ps | setup +8.1 ps (sign-off, own extraction, 5% OCV); TT +170.5 ps, FF +240.5 ps | R17 |
| Hold at SS, TT and FF | non-negative | +31.1, +19.0 and +8.3 ps (worst at FF: `m_axis_tready` to `u_egress.beat_q`) | R17 |
| Mode `shift` | non-negative | setup +262.8 ps at SS; hold as in `func` | R17 |
| Clock skew over flops and SRAMs at SS | (none given) | 89.2 ps (`make clock-report`), insertion 327.3 to 416.6 ps; 55.7 ps at FF | R17 |
| Port register skew | 47.2 ps | 22.5 ps at SS, 17.2 at TT, 13.8 at FF, 0 of 555 port registers over | R17 |
| Clock slew at TT | 60 ps | 47.5 ps | R17 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass; worst slew 291.9 ps at SS against 320. Open: 14 scan outputs' buffers stand 63 to 231 um from their pins (352 ps of slew at `scan_out[3]`, a port that sign-off gives no limit) | R17 |
| Power at the workload | (none given) | 95.8 mW at TT, 27.1 mW of it the SRAMs' estimate | R17 |
| Static IR drop | 3% of the supply | 1.40% on VDD (9.8 mV), 1.30% on VSS, fed along the M9 pin straps | R17 |
| Routing | no marker, open or short | 0 markers after 8 router passes; sign-off's own check passes | R17 |
| DRC | no class beyond a stock block's | 0 (66,787 stock markers) | R17 |
| LVS and grid | clean | pass | R17 |
| Equivalence, rtl, crossings, antennas | pass | pass (the kit has no antenna rules) | R17 |
| Gate-level bench | every run bit-exact | 22 of 22 items | R17 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | R17 |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | R17 |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | R17 |
| Mutants | 85% of 30, and 70% of 20 in control | 93.3% and 85.0%; the survivors are discussed in the testbench description, section 6 | R17 |
| Coverage | 90% of lines and branches | 100% and 100% | R17 |
| Size | about 50,000 placed cells | 157,236 synthesized, 162,126 in the routed block without fill | R17 |
| Outline | at most 68,800 um2 | 68,797 um2 (331.776 x 207.360 um box of the L), 50.4% of the L used (floorplan check) | R17 |
| Path groups `broadcast` and `stall` at SS and FF | non-negative | SS: broadcast +404.9 ps setup, +31.1 ps hold; stall +55.8 and +69.9 ps. FF: broadcast +502.6 and +9.5 ps; stall +404.2 and +31.4 ps (sign-off's SPEF) | R17 |
| SLVT share | at most 32% of cells | 6.19% of 162,098 cells | R17 |
| Scan shift through 16 chains | every bit | passed on the routed block, 16 chains, 22,036 flops | R17 |
| Four-state reset simulation | no control output X after reset | passed on the routed block's netlist | R17 |
| CI | 20 minutes | 19.9 minutes (1,194 s) for the landing of commit d8193ab, on CI's own run of `.ci/run`; 45.6 minutes (2,738 s, passed) for `.ci/run` from a fresh clone of commit c957afe at `CI_CORES=3` with an empty HOME, beside the release run R17 on the other 12 cores | CI |

## Release 1.0

Release 1.0 is commit a99016a, tagged `v1.0`, and is **signed off**: run
R17, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, gave **SIGNOFF PASS** (29 checks passed),
every own check passed, and its figures equal this README's and the
record of `runs/signoff.csv` (run record R17). Its hand-off views come
from that run's database: `make handoff` built every view and `make
handoff-check` read them back, with the LEF and both modes' constraints
passing and the timing views differing from the block on 171 output arcs
at SS and 168 at FF (open items). `signoff run --release` was not run.
The commits after a99016a add records and documents, and the flow change
of run R18, which no release holds.

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros; the sign-off command counts 156,543), its
placement 151,733 logic cells (runs R09 and R10), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

## Open items

- Nothing is open in sign-off. The margins are small: setup +8.1 ps at SS
  and hold +8.3 ps at FF (run R16). The routed ECO repairs setup and slew
  only by threshold voltage, which keeps every wire; its hold repair stays
  off after R13's three DRT-1231 stops (run record R13, section 5), so a
  hold miss that appears only after routing has no repair in the flow.
- The input ports keep about 8 ps of hold at FF (`m_axis_tready` +8.3 ps,
  `scan_in[6]` +8.4 ps in R16), where R15's tree stage and sign-off
  differed by 22 ps on `scan_in[0]`. The reference register of the input
  delays explains about 1 ps of that difference (run record R16,
  section 2); the rest was not traced.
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
  CI's own run of `.ci/run` for commit d8193ab passed in 19.9 minutes
  (1,194 s), against the 20 aimed at (8e59723: 20.2 minutes). From a
  fresh clone on this machine it took 23.2 minutes on the 15 cores
  (da1d0c4), 23.8 minutes beside a whole sign-off run (d257fc4), 42.3
  minutes at `CI_CORES=4` (d4e7055) and 45.6 minutes at `CI_CORES=3`
  (c957afe) beside release runs, and 28.6 minutes with 4 threads beside
  run R13 (run record R14).
- `make handoff` built every view from R17's database, and `make
  handoff-check` read them back (run record R17, section 5; R16 gave the
  same). The LEF
  check passes, and the SDC of each mode reads clean with the netlist and
  SPEF. The timing views match the block on every input arc, but their
  outputs differ by more than 1 ps on 171 arcs at SS and 168 at FF, up to
  26.0 ps early at SS (32.5 ps at FF) on `scan_out[3]`. The views lump
  each output's net into one capacitance on its driver and leave out the
  wire's resistance: on `scan_out[3]` the wire from its driver, a buffer
  at the chain's last flop 180 um from the pin, adds 105.7 ps at SS in
  the hand-off netlist and SPEF. The scan outputs are driven from up to
  231 um away and the other outputs from up to 51 um, so the fix lies in
  the layout (a buffer beside each output pin), which the signed-off
  block does not have. The flow on main puts one there since the commit
  of run R18, judged at global route only (largest distance 3.2 um, 0
  overflow, setup within 0.11 ps of R16's there); it has not been routed
  or signed off, and this README's figures are R17's, from a flow without
  it. Timing the views against the block with the global route's estimate
  cannot judge the fix: there the views are late by about 40 ps on the
  outputs with and without it (run record R19). Nor can the views carry
  an output's earliest change, so hold on outputs at the chip needs the
  netlist and SPEF.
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
| `make eco` | The routed ECO stage in flow variant `base_eco`: a faster threshold voltage for drivers near their slew limit and for cells on paths short of the setup margin (no wire changes), setup and hold repair with routing of the change (off while `ECO_REPAIR = 0`), fill, net names, final report and GDS |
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
