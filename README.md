# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Placed layout of run R09, flops coloured by unit: correlator blue, channel green, synthesizer magenta, ingress and Gold orange](runs/r09_placed.png)

## Targets and results

Status: **not signed off.** The RTL is frozen and placed, and its clock
tree and global routing have been run. Detailed routing, GDS and the whole
sign-off run are open. Each figure names the run that gave it. Runs R09 and R08 are
placements of the frozen RTL (commit b8f8ac5) and of the RTL just before it
(commit 54c00f0), and R09 also carries the frozen RTL through the clock
tree and global routing. Run R06 did the same for the RTL of commit 0b944be
(run R04) and stopped in detailed routing. The bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` on commit b8f8ac5.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 943 ps, trial target -47 ps | WNS -21 ps placed, TNS -0.13 ns, ideal clocks | R09 |
| Core clock at SS, with the clock tree | 943 ps | -116 ps at global route, TNS -7.7 ns, 360 failing endpoints | R09 |
| Hold at SS and FF | non-negative | -79 ps and -62 ps at global route, no repair there | R09 |
| Clock skew over flops and SRAMs at SS | (none given) | 143 ps at global route | R09 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | bench `workload` |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | bench `workload` |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | bench |
| Mutants | 85% of 30, and 70% of 20 in control | 28 of 30 and 17 of 20; the five survivors are argued equivalent in the testbench description, section 6 | mutants |
| Coverage | 90% of lines and branches | 100% (1,606 lines) and 100% (483 branches) | coverage |
| Random gaps on input valid and output ready | over 30% each, bit-exact | 60% and 77%, 63% and 58% | bench `gaps` |
| Size | about 50,000 placed cells | 156,549 synthesized, 151,733 placed, at 11 lanes | R09 |
| Starting utilization of the L | 52% | 51.6% of a 331.776 x 207.360 um L by `make size`, 50.3% at the floorplan | R09 |
| Path groups `broadcast` and `stall` at SS | non-negative | +544 ps and +146 ps placed, ideal clocks; +338 ps and -10 ps at global route | R09 |
| SLVT share | at most 32% of cells | 6.05% of 151,733 placed logic cells | R09 |
| IR drop, power, DRC, LVS, antennas | see the locked limits | not run: no routed layout yet | |

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros), its placement 151,733 logic cells (run R09), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

## Open items

- The design is about three times the plan's 50,000 cells (run record R01);
  11 lanes is the count nearest the target and is the planned size.
- Placed setup slack at SS is -21 ps (R09) with ideal clocks, which meets
  the trial target of -47 ps; the synthesizer's multiplier operands are the
  worst class. With the clock tree and global routing, setup is -116 ps
  (R09): the tree's skew between gated branches sets the misses.
- The clock tree leaves 143 ps of skew at SS and puts each clock gate 100 to
  300 ps ahead of the flops that launch its enable (run records R06, R08,
  R09).
  The next tree needs the gates beside their flops and balanced gated
  branches.
- Hold: repair after the tree leaves misses on the ring SRAM's write data
  and on scan inputs, and the flow's repair at global route did not converge
  (R06), so it is switched off. The ECO stage on the routed database is not
  written yet.
- Detailed routing has not finished on any run: at 14 threads it needed
  37 GB within its first pass (R06) and was stopped. There is no GDS, and
  `make signoff` has not run to its end. `signoff/pending` lists every open
  item of the whole sign-off run with its figure.
- At 11 lanes a subband whose last correlation batch has 9 or 10 eligible
  sequences waits 1 or 2 cycles for the detector, so that case takes 961 or
  962 cycles (block specification, section 8). The workload meets 960.
- The scan shift simulation passed on the clock-tree database of run R06 (16
  chains, 15 of 1,452 flops and one of 77), and the four-state reset
  simulation on the synthesized netlist of R04 and the clock-tree netlist of
  R06. Both are zero-delay (gate-level checks, sections 2 and 3), and
  neither has run on a final netlist.
- The flow runs ABC with its speed script despite `SYNTH_ARGS = -noabc`, and
  ABC relaxes every cone towards the slowest one (run record R07).
- `make ci` took 57 minutes from a fresh clone (R08), against the 20 aimed at.

## Use

The project needs the machine's `signoff` command (its sign-off), Verilator,
Yosys with read_slang, OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | Model tests, vector check, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place` | The flow to a placed database under `build/icov/` |
| `make cts route finish` | Scan chains and clock tree, routing, and the final database with its GDS |
| `make signoff` | The whole `signoff run`, then every own check on the final database; fails at the end on any miss |
| `make clock-report`, `make path-groups` | Insertion delay and skew by sink group, and the slack of `broadcast` and `stall`, at SS and FF |
| `make size` | Recomputes the outline from the synthesized area |
| `make check-port-reset` | Fails on any path from a reset pin to a handshake output without a clock edge |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make vt-share` | SLVT share of the placed cells |
| `make slack-synth`, `make slack-placed` | Worst setup slack at SS by unit, after synthesis or placement |
| `make picture` | The layout picture of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift` | Traces the 16 chains of `SCAN_ODB` and shifts a random pattern through them |
| `make reset-check` | Four-state reset simulation of `RESET_NETLIST` |
| `make scan-shift-faults reset-check-fault` | The same checks on broken copies, which must fail |
| `make ci` | What `.ci/run` runs: the test and the flow through placement |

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
| `doc/` | Specification, interface specification, review record, testbench description and gate-level checks |
| `runs/` | Runs table and run records |
