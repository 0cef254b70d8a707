# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Placed layout, flops coloured by unit: correlator blue, channel green, synthesizer magenta, ingress and Gold orange](runs/r04_placed.png)

## Targets and results

Status: **not signed off.** The trial netlist is placed; routing, GDS and the
whole sign-off run are open. Figures below come from the runs named in each row: the layout
figures from run R07 on the RTL of commit 77bff6b and from run R04 on that of
commit 0b944be, the bench figures from `make test` on the RTL of R04. The
bench gives the same cycle counts on the RTL of R07.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | WNS -61 ps placed, TNS -2.0 ns, ideal clocks | R07 |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | bench `workload` |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | bench `workload` |
| Bench on RTL | every run bit-exact | 11 of 11 pass (commit 14c4dd7) | `make test` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 17 of 20 (commit 14c4dd7). The five survivors are argued equivalent in the testbench description, section 6 | `make test` |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage` |
| Random gaps on input valid and output ready | over 30% each, bit-exact | 60% and 77%, 63% and 58% | bench `gaps` |
| Size | about 50,000 placed cells | 155,280 synthesized, 151,386 placed, at 11 lanes | R01, R07 |
| Starting utilization of the L | 52% | 51.1% of a 328.32 x 205.20 um L | R07 |
| Path groups `broadcast` and `stall` at SS | non-negative | +580 ps and +131 ps placed, ideal clocks | R07 |
| SLVT share | at most 32% of cells | 6.45% of 151,386 placed logic cells | R07 |
| Hold at FF, IR drop, power, DRC, LVS | see the locked limits | not yet run | |

## Open items

- The design is about three times the plan's 50,000 cells (run record R01);
  11 lanes is the count nearest the target and is the planned size.
- Placed setup slack at SS is -61 ps (R07), against the trial target of
  -47 ps. ABC maps the flat netlist towards its slowest cone, so the deepest
  cone sets the depth of every adder (run record R07). The detector's rank
  select and the channel array's lane select failed there. Both now take
  their select from a register, which gains 76 to 106 ps on their endpoints
  after synthesis, but that RTL is not placed yet (run record R07, section
  7).
- At 11 lanes a subband whose last correlation batch has 9 or 10 eligible
  sequences waits 1 or 2 cycles for the detector, so that case takes 961 or
  962 cycles (block specification, section 8). The workload meets 960.
- There is no routing yet, and no whole sign-off run has been made.
  `signoff/pending` lists every open item.
- The scan shift simulation passed on the clock-tree database of run R06 (16
  chains, 15 of 1,452 flops and one of 77), and the four-state reset
  simulation on the synthesized netlist of R04. Both are zero-delay
  (gate-level checks, sections 2 and 3).
- `make ci` takes about 65 minutes on this machine (most of it synthesis and
  placement of 156,000 cells), against the 20 minutes aimed at.

## Use

The project needs the machine's `signoff` command (its sign-off), Verilator,
Yosys with read_slang, OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts in `$FLOW_HOME`, and
Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | Model tests, vector check, and `signoff run --only lock,design,bench,mutants` |
| `make synth floorplan place` | The flow to a placed database under `build/icov/` |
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
| `scripts/` | Sizing and floorplan checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface specification, review record, testbench description and gate-level checks |
| `runs/` | Runs table and run records |
