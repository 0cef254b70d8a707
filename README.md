# Queenfish-ICE

Queenfish-ICE (top module and sign-off level `icov`) is the colored-interference
covariance estimator of one carrier-aggregation receive pipe of a 5G NR handset
modem. For every 8-PRB subband it takes the DMRS residual over a 128-bit
AXI4-Stream, detects up to four neighbor-cell DMRS sequences with an array of
correlator lanes, estimates their channels, and sends a 4 x 4 Hermitian
covariance per PRB on a second stream. It is one flat ASAP7 macro with six
SRAM macros, at 943 ps (1.06 GHz) at SS.

![Routed layout of the release runs R21, R25, R29 and R31 of Releases 1.1 to 1.4 and of runs R28 and R30, which drew it byte for byte from their databases (it shows no wires): standard cells coloured by unit, the six SRAM macros and the signal pins, with the legend in the north-east notch](runs/r21_final.png)

## Targets and results

Status of main: **signed off** (run R35; not released). Main changes the RTL after Release 1.4 to
mend two faults (section RTL freeze): commit 6971963 for a short `rst_n`
pulse and commits aa6392c to f34e190 for the detector at 16 lanes. Run
R34, `make signoff` at 12 threads from an empty build folder on commit
f34e190, routed the block with no marker after 7 passes (router peak
28.8 GB, no swap); its sign-off stage gave SIGNOFF FAIL on slack, on hold
from the sample input `s_axis_tdata[53]` to its port register (-5.2 ps
at FF), and on record, on the wire length (2.1% under Release 1.3's),
with setup +1.55 ps at SS and every own check passing (run record R34).
Commit 784d579 gives the routed ECO a step that takes the port buffer
and port register of each input path under 12 ps of hold in the flow's
timer to their RVT flavour, which keeps every wire (two earlier tries
with buffers stopped, run record R35, section 3), and
`runs/signoff.csv` was renewed by `signoff run --record` on R34's
database (commit 09a88c6). Run R35, `make signoff` at 12 threads from a
fresh clone with an empty build folder and HOME, repeated R34's
databases up to the finished block byte for byte, and its sign-off
stage, on commit 09a88c6, gave **SIGNOFF PASS** (29 checks passed) and every own check passed, with setup +1.6 ps at SS and hold +0.3 ps at FF, the table's last column. Both margins are thin; no hand-off views were built from it and no release was made, so Release 1.4 stays the released block (run record R35). The layouts of runs
R32 and R33, with the preselection built at 11 lanes, were stopped at
-55.1 and -59.9 ps (run record R32 and R33). The bench, coverage and
mutants pass on main (`make test`, with `make bench-lanes` at 16 lanes),
and `.ci/run` from a fresh clone of commit 63828d1 with an empty HOME
passed in 21.4 minutes (1,286 s) beside run R34.

Release 1.4 is commit e452073, tagged `v1.4`, and stays **signed off**.
Its release run R31 is `make signoff` at 12 threads from a fresh clone of
that commit, with an empty build folder, an empty HOME and the machine's
swap file switched off, no stage run by hand: its whole `signoff run`
gave **SIGNOFF PASS** (29 checks passed; rebuilt, frozen, antenna, levels
and faults not applicable), every own check passed, and `signoff run
--release` on its database passed the release bars (run record R31).
Release 1.4 is Release 1.3's block with one more step in the routed ECO
(commit 31d64c9): hold between registers is raised by threshold voltage
alone, to 12 ps at every corner in the flow's timer
(`ECO_HOLD_VT_MARGIN`), since the sign-off command's closing guide
reports hold inside a block 4 to 6 ps worse in flat timing at a top than
alone. The step took 16 launching scan flops from LVT to RVT and kept
every wire: hold between registers at FF rose from +5.6 to +12.0 ps,
setup stayed at +9.7 ps at SS, and the block's worst hold at FF, +7.6
ps, is an input port against its budget (run record R30). Run R30,
`make signoff` on commit 31d64c9 restarted from the routed ECO on R29's
databases, first showed it; R31 repeated R29's databases up to the
finished block and R30's ECO byte for byte, and R30's figures, which are
the table's last column (run record R31, section 4). The router peaked
at 29.0 GB and the machine at 29.7 GB, without swap. Every hand-off view
passes `make handoff-check`, and the LEF abstract, timing views and SDC
files equal Release 1.3's byte for byte. `signoff/pending` is empty.
Main after e452073 changes the RTL (status of main above), and
`runs/signoff.csv` holds run R34's figures since commit 09a88c6.

Release 1.3 (commit 760f221, tagged `v1.3`, release run R29) stays
signed off: it routes Release 1.2's placement and clock tree with the
route stage of run R28, whose first three router passes work in clips of
14 x 14 global routing cells (`flow/detail_route.tcl`,
`ROUTE_CLIP_SIZE`), which peaked at 29.0 GB without swap (runs R27, R28
and R29).

Releases 1.2 (commit 8e4dda0, tagged `v1.2`, release run R25), 1.1
(commit ba7cbb0, tagged `v1.1`, release run R21) and 1.0 (commit
a99016a, tagged `v1.0`, release run R17) stay signed off as well; they
were routed with the router's own command, which peaked at 47.8 GB and
needed the swap file. Release 1.2 is Release 1.1's block with an early
timing view per corner among its hand-off views (run R23).
Release 1.0 has no output buffers beside the pins, and its timing views
miss the block on 171 outputs at SS and 168 at FF by more than 1 ps
(open items). Run R24 (`make signoff` from a fresh clone of d336542,
whose stages equal 8e4dda0's) also gave R21's databases and SIGNOFF PASS
on an earlier replaced machine (run record R24).

| Target | Limit | Release 1.0: R17 (a99016a) | Releases 1.1 and 1.2: R21 (ba7cbb0) and R25 (8e4dda0), equal | Release 1.3: R29 (760f221), equal to R28 (ac41392) | Release 1.4: R31 (e452073), equal to R30 (31d64c9) | Main: R35 (09a88c6) |
|---|---|---|---|---|---|---|
| Core clock at SS, mode `func` | 943 ps | setup +8.1 ps (sign-off, own extraction, 5% OCV); TT +170.5 ps, FF +240.5 ps | +7.0 ps; TT +167.5 ps, FF +231.7 ps | +9.7 ps; TT +165.7 ps, FF +229.3 ps | +9.7 ps; TT +165.7 ps, FF +229.3 ps | +1.6 ps; TT +143.1 ps, FF +197.8 ps |
| Hold at SS, TT and FF | non-negative | +31.1, +19.0 and +8.3 ps (worst at FF: `m_axis_tready` to `u_egress.beat_q`) | +30.5, +19.0 and +7.2 ps (worst at FF: `scan_in[6]` to a correlator lane's scan input) | +28.3, +15.6 and +5.6 ps (worst at FF: between two registers of a correlator lane, `snapshot_q[6][8]` to `snapshot_q[5][8]`) | +28.3, +18.1 and +7.6 ps (worst at FF: the input `s_axis_tdata[99]` against its budget); between registers +34.0, +20.9 and +12.0 ps | +13.6, +7.8 and +0.3 ps |
| Mode `shift` | non-negative | setup +262.8 ps at SS; hold as in `func` | +258.3 ps; hold as in `func` | +252.0 ps; hold as in `func` | +252.0 ps; hold as in `func` | setup +258.6 ps at SS; hold as in `func` |
| Clock skew over flops and SRAMs at SS | (none given) | 89.2 ps (`make clock-report`), insertion 327.3 to 416.6 ps; 55.7 ps at FF | 86.2 ps, insertion 325.1 to 411.3 ps; 53.3 ps at FF | 85.0 ps, insertion 325.5 to 410.5 ps; 51.7 ps at FF | 85.0 ps, insertion 325.5 to 410.5 ps; 51.7 ps at FF | 102.5 ps, insertion 321.7 to 424.2 ps; 69.4 ps at FF |
| Port register skew | 47.2 ps | 22.5 ps at SS, 17.2 at TT, 13.8 at FF, 0 of 555 port registers over | 21.5, 16.4 and 13.2 ps, 0 over | 20.7, 15.5 and 12.6 ps, 0 over | 20.7, 15.5 and 12.6 ps, 0 over | 22.8 ps at SS |
| Clock slew at TT | 60 ps | 47.5 ps | 47.2 ps | 48.3 ps | 48.3 ps | 42.3 ps |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | pass; worst slew 291.9 ps at SS against 320. 14 scan outputs' buffers stand 63 to 231 um from their pins (352 ps of slew at `scan_out[3]`, a port that sign-off gives no limit) | pass; worst slew 289.3 ps at SS; every output's driver within 2.9 um of its pin (median 2.6 um) | pass; worst slew 297.3 ps at SS | pass; worst slew 297.3 ps at SS | pass (13 of 13) |
| Power at the workload | (none given) | 95.8 mW at TT, 27.1 mW of it the SRAMs' estimate | 95.8 mW, 27.0 mW of it the SRAMs' | 95.8 mW, 27.0 mW of it the SRAMs' | 95.8 mW (95.77), 27.0 mW of it the SRAMs' | 95.1 mW (95.13), 27.1 mW of it the SRAMs' |
| Static IR drop | 3% of the supply | 1.40% on VDD (9.8 mV), 1.30% on VSS, fed along the M9 pin straps | 1.40% and 1.30% | 1.40% and 1.30% | 1.40% and 1.30% | 1.40% (worst rail) |
| Routing | no marker, open or short | 0 markers after 8 router passes; sign-off's own check passes | 0 markers after 7 passes; passes | 0 markers after 7 passes, router peak 28.6 GB (R28) and 29.0 GB without swap (R29); passes | R29's wires: 0 markers after 7 passes, router peak 29.0 GB without swap (R31); passes | R34's wires: 0 markers after 7 passes, router peak 29.0 GB without swap (R35); passes |
| DRC | no class beyond a stock block's | 0 (66,787 stock markers) | 0 (66,916 stock markers) | 0 (66,580 stock markers) | 0 | 0 (66,347 stock markers) |
| LVS and grid | clean | pass | pass | pass | pass | pass |
| Equivalence, rtl, crossings, antennas | pass | pass (the kit has no antenna rules) | pass | pass | pass | pass |
| Gate-level bench | every run bit-exact | 22 of 22 items | 22 of 22 | 22 of 22 | 22 of 22 | 24 of 24 items |
| Subband throughput (`bench_subband_cycles`) | at most 960 cycles | 960 | 960 | 960 | 960 | 960 |
| Carrier of 273 PRBs (`bench_carrier_cycles`) | at most 35,333 cycles | 33,860 | 33,860 | 33,860 | 33,860 | 33,860 |
| Bench on RTL | every run bit-exact | 11 of 11 runs, 15 of 15 items | 15 of 15 items | 15 of 15 items | 15 of 15 items | 16 of 16 items |
| Mutants | 85% of 30, and 70% of 20 in control | 93.3% and 85.0%; the survivors are discussed in the testbench description, section 6 | 93.3% and 85.0% | 93.3% and 85.0% | 93.3% and 85.0% | 93.3% and 85.0% |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Size | about 50,000 placed cells | 157,236 synthesized, 162,126 in the routed block without fill | 157,236 and 162,156 | 157,236 and 162,156 | 157,236 and 162,156 | 154,272 and 160,020 |
| Outline | at most 68,800 um2 | 68,797 um2 (331.776 x 207.360 um box of the L), 50.4% of the L used (floorplan check) | 68,797 um2, 50.4% | 68,797 um2, 50.4% | 68,797 um2, 50.4% | 68,797 um2, 49.9% |
| Path groups `broadcast` and `stall` at SS and FF | non-negative | SS: broadcast +404.9 ps setup, +31.1 ps hold; stall +55.8 and +69.9 ps. FF: broadcast +502.6 and +9.5 ps; stall +404.2 and +31.4 ps (sign-off's SPEF) | SS: broadcast +334.1 and +31.2 ps; stall +36.9 and +70.0 ps. FF: broadcast +472.2 and +9.1 ps; stall +395.5 and +31.5 ps | SS: broadcast +334.2 and +34.0 ps; stall +33.4 and +70.7 ps. FF: broadcast +471.7 and +11.6 ps; stall +403.9 and +31.7 ps | SS: broadcast +334.2 and +34.0 ps; stall +33.4 and +70.7 ps. FF: broadcast +471.7 and +12.2 ps; stall +403.9 and +31.7 ps | SS: broadcast 289.2 and 35.2 ps; stall 65.4 and 89.4 ps. FF: broadcast 466.6 and 12.9 ps; stall 434.5 and 32.2 ps |
| SLVT share | at most 32% of cells | 6.19% of 162,098 cells | 6.20% of 162,128 | 6.20% of 162,128 | 6.20% of 162,128 | 6.31% of 159,992 |
| Scan shift through 16 chains | every bit | passed on the routed block, 16 chains, 22,036 flops | passed, 16 chains, 22,036 flops | passed, 16 chains, 22,036 flops | passed, 16 chains, 22,036 flops | passed, 16 chains, 22,014 flops |
| Four-state reset simulation | no control output X after reset | passed on the routed block's netlist | passed | passed | passed | passed |
| Timing views against the netlist and SPEF (`make handoff-check`) | (none given; the own check allows 1.0 ps) | fail: 171 outputs at SS and 168 at FF early by more than 1 ps, up to 26.0 and 32.5 ps | pass: inputs within 0.0 ps, outputs within 0.9 ps at SS and FF; Release 1.2's early views: output hold within 0.8 ps at SS and 0.9 ps at FF (R25) | pass: inputs within 0.0 ps, outputs within 0.9 ps at SS and FF; early views: output hold within 0.9 ps at SS and FF (R29) | pass, every view but the GDS, netlist and SPEF byte for byte as Release 1.3's (R30, R31) | not run (`make handoff` not run on R35) |

CI met the 20 minutes aimed at in three of the four runs timed since
commit 55e36fa, whose CI places the block without the placer's timing
and routability modes (run R22). `.ci/run` from a fresh clone of that
commit with an empty HOME, alone on the 15 cores, passed in 17.5 minutes
(1,052 s), with synthesis 10.2 minutes, floorplan 2.0, global placement
3.0, and the early run and the checks of the placed design 2.4. CI's own
run for the landing of commit 8e4dda0 passed in 28.6 minutes (1,716 s),
over the aim; its stages were not seen. On the machine of run R25,
`.ci/run` from a fresh clone of commit 891ffd8, alone, passed in 12.3
minutes (736 s), Yosys 6.8 minutes of it (run record R25, section 8),
from a fresh clone of commit 35aeb4e, alone, in 10.9 minutes (655 s),
and from a fresh clone of commit 915b7e2, alone after the release runs
of R29, in 13.5 minutes (809 s), Yosys 7.0 minutes of it (run record
R29, section 8), and from a fresh clone of commit e452073 (Release 1.4),
alone after the release run of R31, in 9.4 minutes (564 s), Yosys 5.0
minutes of it (run record R31, section 8).
Before 55e36fa, with both modes, `.ci/run` from a fresh clone of commit
ba9eacd took 41.2 minutes (2,471 s, global placement 19.9), and CI's own
runs for the landings of commits ba7cbb0 and 544da5e 35.9 and 32.3
minutes (2,153 and 1,938 s).

## Release 1.4

Release 1.4 is commit e452073, tagged `v1.4`, and is **signed off**: run
R31, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, and with the swap file switched off,
gave **SIGNOFF PASS** (29 checks passed) and every own check passed, and
`signoff run --release` on its database, run alone in the same clone
after `make signoff`, passed the release bars with a report equal to the
sign-off run's (run record R31). Its figures are those of the table's
last column and equal run R30's, whose ECO database it repeats byte for
byte. Against Release 1.3 it changes only the routed ECO (run R30): 16
launching scan flops take the RVT flavour of their layout, which raises
hold between registers at FF from +5.6 to +12.0 ps and keeps every wire.
Its hand-off views come from R31's database: `make handoff` built every
view, `make handoff-check` read each back and passed, and `make
handoff-check-faults` caught its broken views. The LEF abstract, the six
timing views and both SDC files equal Release 1.3's byte for byte; the
GDS, netlist and SPEF differ. The record gives each view's SHA-1.

## Release 1.3

Release 1.3 is commit 760f221, tagged `v1.3`, and is **signed off**: run
R29, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, and with the swap file switched off,
gave **SIGNOFF PASS** (29 checks passed) and every own check passed, and
`signoff run --release` on its database, run in the same clone after
`make signoff`, passed the release bars (run record R29). Its figures are
those of the table's column for Release 1.3 and equal run R28's, whose databases it
repeats from the global route on; the GDS differs only in the dates of
writing in its headers. Its hand-off views come from R29's database:
`make handoff` built every view, `make handoff-check` read each back and
passed, with every output within 0.9 ps of the netlist and SPEF on
clock-to-output and on hold at SS and FF, and `make handoff-check-faults`
caught its broken views. The record gives each view's SHA-1. Against
Release 1.2 it changes only the route stage (runs R27 and R28): the same
placement and tree with other wires, the same LEF abstract byte for
byte, and timing views that differ by up to 5.9 ps, which the
integration notes give.

## Release 1.2

Release 1.2 is commit 8e4dda0, tagged `v1.2`, and is **signed off**: run
R25, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, gave **SIGNOFF PASS** (29 checks passed)
and every own check passed, and `signoff run --release` on its database,
run beside R25's own sign-off run in the same clone, passed the release
bars, its report equal to the sign-off run's in every verdict, figure
and input hash (run record R25). Its figures are those of the table's column for
Releases 1.1 and 1.2 and equal run R21's, whose databases it repeats.
The integration notes now describe Release 1.3; the integration notes of
commit 8e4dda0 give Release 1.2's, and run record R25, section 6, its
views' SHA-1s. Its hand-off views come
from R25's database: `make handoff` built every view, the early timing
view of each corner (`icov_SS_min.lib`, `icov_TT_min.lib`,
`icov_FF_min.lib`) among them, `make handoff-check` read each back and
passed, with every output within 0.9 ps of the netlist and SPEF on
clock-to-output and within 0.8 ps at SS and 0.9 ps at FF on hold, and
`make handoff-check-faults` caught its broken views. The record gives
each view's SHA-1. Against Release 1.1 it adds the early views (run
R23), which the integration notes describe; the block is the same.

## Release 1.1

Release 1.1 is commit ba7cbb0, tagged `v1.1`, and is **signed off**: run
R21, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, gave **SIGNOFF PASS** (29 checks passed)
and every own check passed, and `signoff run --release` on its database,
run beside R21's own sign-off run in the same clone, passed the release
bars (run record R21). Its figures are those of the table and equal run
R20's, whose databases it repeats from the tree stage on. Its hand-off
views come from R21's database: `make handoff` built every view and
`make handoff-check` read each back and passed, the timing views within
0.9 ps of the netlist and SPEF on every output at SS and FF, and `make
handoff-check-faults` caught its three broken views. Against Release
1.0 it adds a buffer beside each output pin (run R18), which the
integration notes describe.

## Release 1.0

Release 1.0 is commit a99016a, tagged `v1.0`, and is **signed off**: run
R17, `make signoff` at 12 threads from a fresh clone of that commit with
an empty build folder and HOME, gave **SIGNOFF PASS** (29 checks passed),
every own check passed, and its figures equal this README's and the
record of `runs/signoff.csv` (run record R17). `signoff run --release`
on R17's database, run afterwards in the same clone, passed as well
(SIGNOFF PASS, the release bars; run record R20, section 7); the tag's
message, written before that run, says it was not run. Its hand-off
views come from R17's database: `make handoff` built every view and
`make handoff-check` read them back, with the LEF and both modes'
constraints passing and the timing views differing from the block on 171
output arcs at SS and 168 at FF (open items). The commits after a99016a
add records and documents, and the output buffers of run R18, which
Release 1.1 holds.

## RTL freeze

The RTL is frozen at commit b8f8ac5, with `LANES` = 11. Its synthesis has
156,549 cells (23,006 um2 of standard cells with 22,043 flops at their scan
area, and 6,131 um2 of macros; the sign-off command counts 156,543), its
placement 151,733 logic cells (runs R09 and R10), and
52% starting utilization gives the outline box 331.776 x 207.360 um (51.6%
at the outline grid's nearest step). From here an RTL change needs a reason
from a report, a review or a failing test (run record R09).

After Release 1.4 two failing tests changed the RTL. Commit 6971963
resets the valid bits of the slot tags in the broadcast registers, so
that a pulse of `rst_n` with no `clk` edge inside leaves no slot from
before it in the pipeline, and commits aa6392c, 8ba870f and f34e190 give
the detector, at 16 lanes only, a preselection of four eligible lanes a
pass behind input registers of its own, so that a subband there takes
768 cycles whatever the number eligible (run records R32 and R34). At 11
lanes the synthesis of commit f34e190 has 154,278 cells (run R34).

## Open items

- Nothing is open in sign-off. Main's block (run R35) has the thinnest
  margins yet: setup +1.6 ps at SS and hold +0.3 ps at FF, the latter on
  sample inputs against their budget after the ECO's threshold-voltage
  step, five of whose paths have no slower flavour left (run record R35).
  The releases' margins are small too: setup +7.0 ps at SS
  and hold +7.2 ps at FF in Releases 1.1 and 1.2 (runs R20, R21 and
  R25), +8.1 and
  +8.3 ps in Release 1.0 (runs R16 and R17), and +9.7 and +5.6 ps in
  Release 1.3 (runs R28 and R29), whose new wires moved the worst hold at
  FF onto a path between two registers of a correlator lane. The sign-off command's
  guide reports flat timing at a top reading hold inside a block 4 to 6
  ps worse than the block alone; that was not timed here. Release 1.4
  (since commit 31d64c9) raises hold between registers by threshold
  voltage in the routed ECO, and runs R30 and R31 gave +12.0 ps between
  registers at FF, with setup still +9.7 ps at SS and the block's worst
  hold at FF +7.6 ps on the input `s_axis_tdata[99]` against its budget
  (run records R30 and R31).
  The routed ECO changes threshold voltages only, which keeps every wire;
  its hold repair by buffers stays off after R13's three DRT-1231
  stops (run record R13, section 5), so a hold miss that appears only
  after routing and that no slower flavour removes has no repair in the
  flow.
- The input ports keep about 8 ps of hold at FF (`m_axis_tready` +8.3 ps,
  `scan_in[6]` +8.4 ps in R16; `scan_in[6]` +7.2 ps in R20 and R21), where R15's
  tree stage and sign-off differed by 22 ps on `scan_in[0]`. The reference register of the input
  delays explains about 1 ps of that difference (run record R16,
  section 2), and the timer's early launch from that register 17 ps
  (next item).
- Memory of detailed routing: the router keeps every clip of a batch, up
  to 1,024, until the batch is written back, so with its own clips of 7
  x 7 cells this block's 4,368 clips a pass took it to about 47 GB
  whatever the thread count (run records R13, R25 and R27). Since
  commit bb4a5d0 the route stage gives its first three passes clips of
  14 through the router's single-step commands, which its own script
  calls meant for developing the router; run R28 routed to no marker in
  7 passes with a peak of 28.6 GB and used no swap, and Release 1.3's run
  R29 ran the whole of `make signoff` from a clean clone with the swap
  file switched off (router peak 29.0 GB, machine 32.8 GB). That script does not
  widen the clips of the marker-only passes after a congested pass, as
  the router's own loop does, and its pass table is the router's public
  source's, since the installed binary's could not be read (run record
  R27, section 4). Releases 1.0 to 1.2 were routed with the router's own
  command and needed the swap file.
- Not run for Release 1.4 (run record R31, section 9): `make signoff` at
  a thread count other than 12, routing with `ROUTE_CLIP_SIZE = 0`
  through `flow/detail_route.tcl` or with clips other than 14, flat
  timing of the block inside a chip, and a `signoff run --record`, so
  the record file at Release 1.4's commit holds Release 1.3's figures
  (its hold slack 0.005612 ns against Release 1.4's 0.007579 ns).
- The design is about three times the plan's 50,000 cells (run record R01);
  11 lanes is the count nearest the target and is the planned size.
- At 11 lanes a subband whose last correlation batch has 9 or 10 eligible
  sequences waits 1 or 2 cycles for the detector, so that case takes 961 or
  962 cycles (block specification, section 8), and the bench's `eligible`
  run expects 962. The workload meets 960. The detector's preselection of
  four lanes a pass, which removes the wait, is built at 16 lanes only:
  laid out at 11 lanes it left the flow's setup slack at SS at -55.1 ps
  after global route and -59.9 ps after the tree, and both runs were
  stopped (run record R32 and R33).
- The bench's pulses of `rst_n` while the output ring's stall holds the
  pipeline were not seen to fail on the RTL before the reset mend
  (testbench description, section 7); the pulses in pass A, pass B and
  the egress were.
- Scan shift and the four-state reset simulation are zero-delay (gate-level
  checks, sections 2 and 3).
- The flow runs ABC with its speed script despite `SYNTH_ARGS = -noabc`, and
  ABC relaxes every cone towards the slowest one (run record R07).
- CI's placement is not the flow's. `make ci` stops at global
  placement and runs the placer without its timing and routability
  modes, which took about 15 of its 18 minutes, so CI's placed database
  has none of the timing mode's buffers and CI's SLVT share (6.45%) is
  that of synthesis (run record R22). The early run gave the same
  figures on both placements. Synthesis is more than half of CI
  (10.2 of 17.5 minutes from a fresh clone of 55e36fa), and Yosys alone
  has taken from 505 s (R14) to 671 s (R21) on one machine and 406 s on
  R25's, so CI's time follows the machine: CI's own run for the landing
  of 8e4dda0 took 28.6 minutes, over the 20 aimed at. The full flow keeps both modes:
  without its routability mode the placer stopped after 447 iterations
  with a detailed-placement wirelength 0.6% longer (a probe beside run
  R21, run record R21, section 7), but its congestion at global route
  was not measured.
- Release 1.0's timing views miss the block on its outputs. `make
  handoff` built every view from R17's database, and `make handoff-check`
  read them back (run record R17, section 5; R16 gave the same). The LEF
  check passes, and the SDC of each mode reads clean with the netlist and
  SPEF. The timing views match the block on every input arc, but their
  outputs differ by more than 1 ps on 171 arcs at SS and 168 at FF, up to
  26.0 ps early at SS (32.5 ps at FF) on `scan_out[3]`. The views lump
  each output's net into one capacitance on its driver and leave out the
  wire's resistance, and in Release 1.0 the scan outputs are driven from
  up to 231 um away and the other outputs from up to 51 um. Release 1.1
  puts each output's buffer beside its pin (run R18), and its views pass
  `make handoff-check`, every output within 0.9 ps at SS and FF, with
  `make handoff-check-faults` catching its three broken views (run
  records R20 and R21). Neither Release 1.0's nor 1.1's views carry an
  output's earliest change: hold on the outputs taken from their views
  is optimistic by up to 182.8 ps at SS and 121.4 ps at FF in Release
  1.1's views (172.7 and 109.5 ps in Release 1.0's), so a chip that
  takes either of them needs the netlist and SPEF for hold on the
  outputs. `make handoff` adds an early view for each corner
  (`icov_SS_min.lib` and so on) since run R23, and Release 1.2 carries
  them: from its release run R25 its output hold agrees with the netlist
  within 0.8 ps at SS and 0.9 ps at FF.
- The flow's timer sees input-port hold at FF about 29 ps worse than
  sign-off (-22.1 ps on `scan_in[12]` in one session at FF, against
  sign-off's +7.2 ps on `scan_in[6]`). Run R23 found 17.0 ps of that in
  the launch of the input delays (run record R23, section 4). A trial on
  R29's database traced the difference on the scan inputs (run record
  R30, section 5): both timers launch `scan_in[6]` from the same
  register's arrival there (199.6 and 199.5 ps), and the flow's -16.84 ps
  against sign-off's +8.18 ps is the net from `scan_in_6_port_buffer` to
  `scan_in_6_delay`, which is named like its driver, so that the flow's
  timer finds no wire for it in the extraction file (STA-1652) until the
  ECO renames it. On `s_axis_tdata[99]`, whose nets are not named like
  an instance, the two agreed within 0.1 ps on R29's database (+7.67
  and +7.58 ps); nets named like an instance also made the ECO slow two
  flops that sign-off did not need slowed (run record R30, section 4).
  On run R34's database the flow's timer read the sample inputs 5.8 ps
  better than sign-off at FF and 6.6 ps better at SS, in the same order
  (`s_axis_tdata[53]`: +0.55 ps in the flow, -5.2 ps at sign-off; run
  record R34, section 6), so on those inputs the flow can hide a miss of
  up to about 6 ps. The routed ECO gives every path from an input port
  under 12 ps in the flow's timer (`ECO_INPUT_HOLD_MARGIN`) the slower
  threshold voltage of its cells and passes over paths through a net
  named like an instance; where the flow reads worse than sign-off on other
  inputs, or better by more than 12 ps, that margin does not hold. The
  cause of the 5.8 ps was not traced.
- The hand-off GDS leaves out the flow's 4 placement-blockage shapes on
  layer 31/0, which the kit's layer table does not name (run records
  R10 hand-off views, R20 and R21).

## Use

The project needs the machine's `signoff` command (its sign-off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD, OpenSTA (`sta`),
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout's Python module in
`$PYTHON_EXE`, and Python 3 with pytest. Detailed routing of the block
peaked at 28.6 GB in run R28 and 29.0 GB in runs R29 and R31, and `make
signoff` ran on 47 GB without swap (R29, machine peak 32.8 GB; R31, 29.7
GB); with
`ROUTE_CLIP_SIZE = 0` (the router's own command, as in Releases 1.0 to
1.2) it needs about 48 GB, and a machine of 47 GB then needs a swap
file. Two whole `signoff run`s side by side (a release run beside a
`--record` run) filled the 47 GB and used 5 GB of swap (run record R29,
section 5).

| Command | What it does |
|---|---|---|
| `make test` | Model tests, vector check, `signoff run --only lock,design,bench,coverage,mutants`, and `make bench-lanes` |
| `make bench-lanes` | The bench with the design at 16 lanes (`LANES`), which the sign-off bench cannot set: runs `eligible` and `core_reset` |
| `make synth floorplan place` | The flow to a placed database under `build/icov/` |
| `make global-place` | The flow to global placement as CI runs it, without the placer's timing and routability modes, in flow variant `base_gp`, to `build/icov/global_placed.odb` |
| `make cts route finish` | Scan chains and clock tree, routing (detailed routing by `flow/detail_route.tcl`, its first three passes in clips of `ROUTE_CLIP_SIZE` cells), and the final database with its GDS |
| `make eco` | The routed ECO stage in flow variant `base_eco`: a faster threshold voltage for drivers near their slew limit and for cells on paths short of the setup margin, a slower one for cells on register paths short of the hold margin (no wire changes), a slower one for the cells of each path from an input port short of the input hold margin, setup and hold repair with routing of the change (off while `ECO_REPAIR = 0`), fill, net names, final report and GDS |
| `make signoff` | The whole `signoff run` on the block after its ECO, then every own check; fails at the end on any miss |
| `make handoff` | For the chip: GDS and LEF abstract of the L, a late and an early Liberty timing view and SPEF at SS, TT and FF, the netlist, and one SDC for each mode with its clock references resolved, under `build/icov/handoff/` |
| `make handoff-check` | Reads each view back: the LEF against the GDS, the late and early timing views against the netlist and SPEF at SS and FF, and the netlist, SPEF and each SDC in OpenSTA |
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
|---|---|---|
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
