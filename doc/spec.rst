.. ===========================================================================
.. spec.rst   Queenfish-ICE block specification
.. ===========================================================================

=====================================
Queenfish-ICE covariance estimator
=====================================

1. Design
=========

Queenfish-ICE (top module ``icov``) estimates the spatial covariance of the
colored interference seen by one carrier-aggregation receive pipe of a 5G NR
handset modem. For every subband of 8 PRBs it takes the residual that the
channel estimator leaves at the DMRS resource elements, detects which
neighbor-cell DMRS sequences are present in it, estimates their channels, and
reports a 4 x 4 Hermitian covariance per PRB: the outer products of the
detected channels plus a white floor fitted from what the detected sequences do
not explain.

The block is one flat ASAP7 macro with six SRAM macros. The statement of work
expected about 50,000 placed cells. At 11 lanes, the fewest it allows, the
synthesized netlist has 155,858 cells, and that count is the planned size. It runs at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C) with hold
closed at FF. The ports, stream framing, registers and reset behaviour are
given in the interface specification, and the review findings that shaped
the design are listed in the design review record.

The main parameters are given in the following table.

.. table::

   ===================== ===================================================
   Item                  Value
   ===================== ===================================================
   Lanes                 ``LANES`` parameter of ``icov``, 11
   Subband               8 PRBs, 192 DMRS REs, 4 antennas
   Hypotheses            64 (8 cells, 2 scrambling IDs, 2 CDM groups, 2 ports)
   Detected              at most 4 a subband
   Throughput            960 cycles a subband
   Core clock            ``clk``, 943 ps
   Register clock        ``reg_clk``, 4.0 ns, asynchronous to ``clk``
   ===================== ===================================================

2. Data flow
============

2.1 Subband layout
------------------

A subband is 192 beats of the sample stream. Each beat is one resource element
(RE) and carries four antennas of 16-bit I and Q. The beat index is

   b = 96 d + 12 p + k

where d (0 or 1) is the DMRS symbol, p (0 to 7) the PRB of the subband and k
(0 to 11) the subcarrier in the PRB. With DMRS configuration type 1, even
subcarriers belong to CDM group 0 and odd ones to CDM group 1, so an RE has
group g = k mod 2 and pair index j = k div 2 (0 to 5). The beat index is also
the RE's address in the sample and hypothesis buffers. The last subband of a
carrier is padded with zero samples to 8 PRBs by the channel estimator, so a
273-PRB carrier is 35 subbands.

2.2 Units
---------

The units are listed in data-flow order in the following table.

.. table::

   ======================= ==================================================
   Unit                    Function
   ======================= ==================================================
   Ingress                 AXI4-Stream slave. Checks framing, copies the
                           settings at a subband's first beat, writes the free
                           sample buffer and passes each beat to the energy
                           meter
   Energy meter            Sums the total energy of the subband's samples
   Gold generator          Writes one 64-bit hypothesis word per RE into the
                           hypothesis buffer paired with the subband's sample
                           buffer
   Read sequencer          Issues one RE address a cycle to the subband's
                           sample and hypothesis buffers, in the order of
                           section 2.4, with a valid bit
   Broadcast               Registers the read sample and hypothesis word and
                           sends them to every correlator and channel lane
   Correlator array        ``LANES`` lanes, each computing the energy of one
                           hypothesis per pass
   Detector                Keeps the four strongest hypotheses over the
                           threshold, assigns them to channel lanes
   Channel array           Four lanes. Pass A estimates the channels, pass B
                           measures the reconstruction residual
   Covariance synthesizer  Forms the 16 covariance entries of each PRB
   Output ring and egress  Hold up to seven whole subbands of results and
                           send them on the covariance stream
   Control                 Stall register, reset synchronizers, register file
                           and the register-port bridge
   ======================= ==================================================

2.3 Hypotheses
--------------

A hypothesis is one DMRS sequence that a neighbor cell may transmit. Its index
is

   h = 32 g + 4 c + 2 s + q

with CDM group g, neighbor cell c (0 to 7), scrambling identity n_SCID = s and
port q within the group (ports 1000 to 1003 of TS 38.211 section 7.4.1.1.2
are (g, q) = (0, 0), (0, 1), (1, 0) and (1, 1)). The local index l = 4 c + 2 s
+ q selects the hypothesis within its group. The index also sets the order of
ties in the detector. A hypothesis of a cell whose CELL_ENABLE bit is clear is
still computed, but it is never detected.

2.4 Schedule
------------

A subband starts when its sample buffer and its hypothesis buffer are both
complete, and then runs three kinds of pass over the same buffers, back to
back. The read sequencer issues one RE a cycle. Every read is made of blocks
of 12 REs, one block being the 12 REs of one group in one PRB, read in the
order d = 0, 1 and j = 0 to 5 within each d.

The passes of a subband are listed in the following table, in the order in
which they run. B = ceil(32 / LANES) is the number of batches a group.

.. table::

   ================= ======= ===============================================
   Pass              REs     Block order
   ================= ======= ===============================================
   Correlation (g,b) 96      group g, PRBs 0 to 7; g = 0 then 1, b = 0 to B-1
   Channel pass A    192     (g0,P0) (g0,P1) (g1,P0) (g1,P1), then
                             (g0,p) (g1,p) for p = 2 to 7
   Channel pass B    192     (g0,p) (g1,p) for p = 0 to 7
   ================= ======= ===============================================

A subband takes 2 B x 96 + 384 cycles, which is 960 at 11 and 12 lanes and 768
from 16 lanes. In steady state the subbands follow each other with no idle
cycle, so a 35-subband carrier finishes in 35 x 960 = 33,600 cycles plus the
pipeline's fill and drain, within the 35,333 cycles of one 30 kHz OFDM symbol.
Pass A takes PRBs 0 and 1 together so that the detector's final list, which
depends on the last correlation pass, is needed only from its 25th RE (section
3.5).

The sequencer waits, with idle slots, in two places only: before a subband
while the next buffers are incomplete, and for up to 2 cycles after they
complete once the fill term has set the stall register (section 6.2), and
before pass A's first group-1 RE until the detector's final list is valid.
The second wait costs at most two cycles at 11 lanes and never occurs at 12
to 16 lanes (section 8).

2.5 Buffer pairs and settings
-----------------------------

Sample buffer k and hypothesis buffer k (k = 0 or 1) form buffer pair k. A
subband holds one pair from its first accepted beat until the pair is
released after pass B (section 4), and its Gold generator job writes the
hypothesis buffer of that pair.

The ingress accepts a subband's first beat only when the Gold generator can
take the subband's job on the next cycle, so no start is lost. Between
subbands ``s_axis_tready`` stays low while the generator still writes the
previous subband's hypotheses. The generator is busy for 231 cycles from the
edge that accepts a first beat, so at full input rate the second subband of
a carrier waits 39 cycles. In steady state the ingress waits longer than that
for a free pair, and the subbands still follow each other every 960 cycles.

A dropped subband (interface specification, section 2) frees its pair. Its
generator job is cancelled in the cycle after the beat that shows the error,
its hypothesis buffer is marked incomplete and its energy total is never
posted, so nothing of it reaches the read sequencer. A start mark that
replaces a subband in progress restarts the job on the same pair.

The settings are copied as the interface specification, section 4.1,
requires. THRESHOLD, CELL_ENABLE and COV_SHIFT are copied into the pair, taken
by the sequencer when the pair starts, loaded by the detector at the
subband's first correlation read and kept by the synthesizer from the
subband's PRB 0 until its last word. NID_c and DMRS_SYMBOLS are used only by
the Gold generator, which serves one pair at a time and keeps its copy behind
its own clock gate.

3. Arithmetic
=============

All arithmetic is in two's complement fixed point. Rounding is round half up,
which for a right shift by n of a value x is (x + 2^(n-1)) >> n with an
arithmetic shift, and no rounding for n = 0. Saturation to w bits clamps to
-2^(w-1) and 2^(w-1) - 1. The reference model is
bit-exact with this section.

3.1 Samples
-----------

A sample y = yI + j yQ is 16-bit I and 16-bit Q. Antenna a (0 to 3) of a beat
has yI = tdata[32a+15:32a] and yQ = tdata[32a+31:32a+16].

3.2 Total energy
----------------

The energy meter sums yI^2 + yQ^2 over all 192 beats and 4 antennas of a
subband. The sum E_tot is exact and unsigned, 41 bits.

3.3 DMRS sequences
------------------

The hypothesis words follow the pseudo-random sequence of TS 38.211 section
5.2.1 and the DMRS mapping of section 7.4.1.1 (Release 15 form). For cell c,
scrambling identity s and DMRS symbol d:

   c_init = (2^17 (14 n_s + l_d + 1)(2 N + 1) + 2 N + s) mod 2^31

where N is the 16-bit N_ID^s of cell c (register NID_c), n_s is the slot
number from the first beat's ``s_axis_tuser[14:10]`` and l_d the symbol index
of DMRS symbol d (register DMRS_SYMBOLS). The sequence is
c(n) = x1(n + 1600) xor x2(n + 1600), with x1(0) = 1, x1(1..30) = 0,
x2(i) = bit i of c_init, x1(n+31) = x1(n+3) xor x1(n) and
x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n).

For the RE of beat b (symbol d, PRB p, pair index j) the sequence index is
m = 6 (CRB0 + p) + j, where CRB0 is the subband's first CRB from the first
beat's ``s_axis_tuser[9:1]``. Both groups use the same m. Before its first word the generator jumps both
sequences ahead by 1600 + 12 CRB0 steps, through x^N mod p(x) for each
polynomial.

The hypothesis word of an RE carries two sign bits for each of the 32
hypotheses of the RE's group. For local index l = 4 c + 2 s + q and
k' = j mod 2:

.. table::

   ============= ==============================================
   Word bit      Value
   ============= ==============================================
   2 l           c(2 m) xor (q and k')
   2 l + 1       c(2 m + 1) xor (q and k')
   ============= ==============================================

The sign bits give the hypothesis symbol x = sI + j sQ with sI = 1 - 2 bit(2l)
and sQ = 1 - 2 bit(2l+1). The 1/sqrt(2) of the QPSK symbol is left out.

3.4 Coherent sums and energies
------------------------------

A correlator lane running hypothesis h in PRB p sums, for each antenna, over
the 12 REs of h's group in that PRB:

   S = sum of y x*   so that   S_I = sum (yI sI + yQ sQ),  S_Q = sum (yQ sI - yI sQ)

S_I and S_Q are exact, 21 bits. The hypothesis energy is exact, unsigned and
48 bits:

   E_h = sum over p and a of (S_I^2 + S_Q^2)

In pass (g, b), lane i runs hypothesis h = 32 g + LANES b + i if
LANES b + i < 32. Otherwise the lane is idle in that pass and reports nothing.

3.5 Detection
-------------

THRESHOLD is an unsigned 16-bit number with 8 fractional bits. Hypothesis h is
eligible when CELL_ENABLE bit c is set and

   256 E_h >= THRESHOLD x E_tot

both sides being exact integers. The detector keeps the four eligible
hypotheses of largest E_h. Between equal energies the lower index ranks first.
Fewer than four are kept when fewer are eligible. A THRESHOLD of 0 makes
every hypothesis of an enabled cell eligible, even one of zero energy.

After the group-0 passes the detector publishes the group-0 candidates, the
best four eligible hypotheses of group 0, in rank order, and assigns them to
channel lanes 0 to 3 in that order. After the last correlation pass it
publishes the final list. A final-list member that is a group-0 candidate
keeps its channel lane. The group-1 members take the remaining lanes in
ascending lane order, in rank order. A lane with no final-list member is idle,
so its channels are zero.

3.6 Channel estimates
---------------------

In pass A, channel lane k with hypothesis h of group g forms S (section 3.4)
over the 12 REs of group g in each PRB and each antenna, and scales it to the
channel estimate with 8 fractional bits:

   hI = sat24((2731 S_I + 128) >> 8),   hQ = sat24((2731 S_Q + 128) >> 8)

2731 / 256 approximates 256 / 24, since a sequence of power 2 summed over 12
REs gives 24 times the channel. The estimate of lane k, PRB p and antenna a is
stored at channel SRAM address 16 p + 4 k + a as {hQ, hI} in bits 47:0.
Pass A writes the lanes of the final list. Before the final list is known it
may also write the PRB-0 channels of a group-0 candidate that the final list
later drops. Pass B and the synthesizer ignore them, because that lane then
holds another hypothesis, whose channels overwrite them, or none.

3.7 Residual
------------

In pass B, the RE of beat b in group g is rebuilt from the final-list lanes
whose hypothesis is in group g, and the residual is rounded to 16 bits:

   r_fx = 256 y - sum over those lanes k of h_k,a(p) x_k
   rI = sat16((r_fx,I + 128) >> 8),   rQ = sat16((r_fx,Q + 128) >> 8)

with h x = (hI sI - hQ sQ) + j (hI sQ + hQ sI). The residual energy of PRB p is
the exact sum of rI^2 + rQ^2 over the PRB's 24 REs and 4 antennas, 38 bits,
and the white floor of PRB p is F_p = 683 R_p, which is R_p / 96 with 16
fractional bits.

3.8 Covariance
--------------

For PRB p and antennas a and b, with the sums over the final-list lanes k:

   C_aa = sum (h_aI^2 + h_aQ^2) + F_p
   Re C_ab = sum (h_aI h_bI + h_aQ h_bQ)
   Im C_ab = sum (h_aQ h_bI - h_aI h_bQ)

The sums are exact (16 fractional bits). Each entry is then reduced to
sat16(round(C >> COV_SHIFT)), with COV_SHIFT from its register. The 16 entries
of a PRB form one 256-bit word, entry e in bits 16 e + 15 to 16 e, in the
order of the following table.

.. table::

   ======= ========================================================
   e       Entry
   ======= ========================================================
   0 to 3  C_00, C_11, C_22, C_33
   4, 5    Re C_01, Im C_01
   6, 7    Re C_02, Im C_02
   8, 9    Re C_03, Im C_03
   10, 11  Re C_12, Im C_12
   12, 13  Re C_13, Im C_13
   14, 15  Re C_23, Im C_23
   ======= ========================================================

The word is sent as two beats, bits 127:0 first.

4. Memories
===========

The six memories are the kit's fakeram macros, each behind a wrapper module.
They are listed in the following table.

.. table::

   =================== ================= ======== ==========================
   Role                Macro             Words    Contents
   =================== ================= ======== ==========================
   Sample buffer 0, 1  fakeram_256x128   256x128  beat b at address b
   Hypothesis buffer   fakeram_256x64    256x64   word of beat b at address b
   0, 1
   Channel SRAM        fakeram7_128x64   128x64   address 16 p + 4 k + a
   Output ring         fakeram7_64x256   64x256   one PRB a word, 8 subbands
   =================== ================= ======== ==========================

Every macro is single-port with one access a cycle and a read latency of one
cycle. A sample or hypothesis buffer belongs either to its writer (ingress or
Gold generator) or to the read sequencer. It passes to the reader when it is
complete and back to the writer once pass B's last read from it has been
captured. The kit's models OR each write into the old word and drive X while
disabled, and two macros ship no model, so the project has its own model of
each macro with a plain write and an undefined read while
disabled. No logic relies on what a disabled macro holds. The Liberty views are
typical only, so every macro arc carries a 10% derate and figures that rest on
them are estimates.

5. Clocks, resets and modes
===========================

The two clocks and the two modes are given in the following table.

.. table::

   ========= =============== ============== ===========================
   Clock     Mode func       Mode shift     Uncertainty (hold, setup)
   ========= =============== ============== ===========================
   clk       943 ps          10 ns          8 ps, 28 ps
   reg_clk   4.0 ns          10 ns          8 ps, 120 ps
   ========= =============== ============== ===========================

The register port lands in a small ``reg_clk`` front end. A four-phase request
and acknowledge cross between the front end and the core through two-flop
synchronizers each way, and the address, write data and read data are held
stable across the handshake. Every crossing, in both directions, is bounded by
a maximum delay of 943 ps with its hold check removed.

Each reset enters a two-flop synchronizer of DFFASRHQNx1 cells that asserts at
once and releases on its clock. Behind it two plain flops synchronize the
assertion as well. Their output closes ``s_axis_tready``, ``m_axis_tvalid``
and ``reg_ack``, and one cycle later asserts a pipelined synchronous reset
that reaches the control state only. Each port output is therefore a function
of flops on its own clock, with no path from a reset pin that passes no clock
edge (``make check-port-reset`` searches the synthesized netlist for such a
path), and no port takes a transfer while the logic behind it is in reset.
Datapath registers have no reset. The core half of the register handshake is
reset from the front end's registered reset through a two-flop synchronizer
into ``clk``, so it never runs on a request that the front end held before the
reset. The latencies and what each reset alone does are given in the interface
specification, section 5.

Mode ``shift`` holds ``scan_en`` at 1 and both resets inactive, and runs both
clocks at 100 MHz. Mode ``func`` holds ``scan_en`` at 0. Every pipeline
register sits behind an ICGx1 clock gate whose SE pin is on ``scan_en``, so
that every flop shifts. The 16 scan chains are inserted in the layout.

6. Broadcast and stall
======================

6.1 Broadcast
-------------

The read address reaches the lane inputs in exactly 4 cycles. The sequencer's
address register is edge 0. The buffers read at edge 1, the read registers
beside the sample buffers capture at edge 2, one broadcast copy per lane
cluster captures at edge 3 at the cluster's centroid, and the lane input
registers capture at edge 4. Both hops from the read registers form path group
``broadcast``. The valid bit of the slot tag is reset in the read and
broadcast registers, so no slot issued before a core reset reaches a unit
after it.

6.2 Stall
---------

The output ring's write-side ready is high while the ring has more than 3 free
words. It is registered at edge 1. The stall register, one register formed from
that ready and the fill term, sets at edge 2, and at edge 3 every pipeline
register between the read sequencer and the ring's write port holds, through
the clock gates of the pipeline units. Its paths form path group ``stall``.
The ring takes at most one write in 24 cycles, so the 3 words of skid cover
the latency.

The fill term never freezes work in flight. While the next subband's buffers
are incomplete the sequencer issues idle slots and the pipeline drains. Only
once no valid slot has been issued for 64 cycles does the fill term set the
stall register, which then gates the idle pipeline until the buffers are
complete, and for up to 2 cycles after, while the stall register clears.

During a stall every SRAM of the pipeline keeps its chip enable, its wrapper
presents again the address whose data is on the read port, and its writes are
suppressed, so the read data survives the hold. The ingress, the Gold
generator and the ring's read side never stall, so the ring always drains.
``m_axis_tready`` stops only the egress, whose skid buffer covers the beats in
flight from its registered ready.

7. Floorplan
============

The outline is an L: a box of width W = 1.6 H and height H less its
north-east corner (0.4 W wide, 0.45 H tall), where the channel estimator's
SRAM bank sits. The L's area is 1.312 H^2. The box is sized for 52% starting
utilization, counting standard cells (scan flops at their SDFHx1 area) and
macros over the L's area at the floorplan. The synthesized netlist of the
frozen RTL (156,549 cells) has 23,006 um2 of standard cells with 22,043 flops
counted as scan flops, and the macros take 6,131 um2, so the L is about
56,500 um2 and the box 331.776 x 207.360 um (H = 207.360 um), the step of the
outline grid nearest 52% (51.6%). The notch has no rows, a hard placement
blockage, routing obstructions on every layer and no power grid.

The floorplan follows the data flow. The sample buffers stand in the west arm
against the notch's west edge, pins facing west, next to their read
registers. Control, the stall register and the broadcast source sit near the
L's inner corner. The hypothesis buffers and the Gold generator stand in the
south arm just below the notch, pins facing the inner corner. The correlator
lanes are left to timing-driven global placement, which groups them by their
data between the two arms. The flow's placement regions could not serve as
guides, since global placement charges every macro's area to each region. The channel array, channel SRAM, synthesizer and output ring lie in
the west arm's west half, the ring against the west edge with its pins facing
east. The register front end, synchronizers and scan ports lie along the south
edge.

The power grid has M1 and M2 rails, M5 and M6 straps over the L, M7 straps
every 21.6 um, and M8 and M9 straps as the block's pins. M6 and M8 both run
east-west, so the M7 straps carry the via stacks between them. Each pair of
M7 straps (0.544 um wide, 0.544 um apart) blocks about 22 of the 337 M7
tracks in every 21.6 um, with the wide-metal spacing of 0.072 um counted, so
the straps take 6.5% of M7's signal tracks. Signals and clocks use M1 to M7.
The clock enters on the south edge.

The grid is fed along its M9 pin straps, because the chip's grid joins the
block there from above, so the block's own static drop is judged from the
straps down, at the workload's power with 1.5 mW added for each SRAM. Note
that this holds every M9 strap at its supply over its whole length. A feed
at a few points of each strap, such as bumps, would read a higher drop.

8. Sizes and margins
====================

The pipeline from the last correlation read to the detector's final list is
budgeted in the following table, in cycles after the read address of the
last correlation RE.

.. table::

   ====== ==========================================================
   Cycle  Event
   ====== ==========================================================
   4      last RE at the correlator lane inputs
   6      coherent sums of the last PRB resolved from carry-save form
   15     energies of the last pass complete (8 squares, one a cycle)
   24     final list ready with 8 eligible lanes (one cycle a lane, plus
          one to rank the last)
   25     final list valid, pass A's first group-1 RE read
   ====== ==========================================================

At 11 lanes the last batch of a group has 10 hypotheses, so a subband in
which 9 or 10 of them are eligible waits 1 or 2 cycles before pass A's
group-1 blocks, and takes 961 or 962 cycles. At 12 to 15 lanes the last
batch has at most 8 hypotheses and the wait never occurs.

At 16 lanes the last batch has 16 hypotheses, but only four of a pass can
enter the list. The detector registers the energies beside its comparators
(cycle 16) and keeps, in the next cycle, only the eligible lanes that fewer
than four eligible lanes of the pass rank above (larger energy, or equal
energy and lower index), one comparator for each pair of lanes. It inserts
the kept lanes one a cycle, and the list is ready at cycle 22 and valid at
23, so the wait never occurs. This preselection is built only where the
last batch holds more than 10 lanes.

The detector ranks each candidate against its list one cycle before it
inserts it, so that the list and lane selects take the rank from a register.
The list is ready in the cycle of its last insertion and valid from the next.
The sequencer may issue pass A's first group-1 RE as soon as the list is
ready, since that RE reaches the channel lanes 4 cycles after its read.

The channel SRAM takes at most one access a cycle, and pass B never waits for
channel words. Pass A writes at most 16 words a PRB. In pass A's first 48
cycles the PRB-0 words of group-0 candidates may be written before the final
list is known, at most 16 words more, and pass A as a whole leaves at least 32
free slots for the prefetch of pass B's PRB 0. During pass B the 16 words of
PRB p + 1 are read into the lanes' next registers while PRB p runs.

Pass A's last block is the group-1 block of PRB 7, whose sums are complete
only after pass A ends. With four detections in group 1 its 16 words are still
to be written while pass B's PRB 0 runs, and together with the 16 reads of
PRB 1 they would need 32 accesses in 24 cycles. From PRB 1 on the prefetch
therefore has priority. No new word enters the write pipeline while a
prefetch runs, and the late sums wait in the lanes' holding registers. The
prefetch of each PRB is budgeted in the following table, in cycles after the
first RE of PRB p reaches the channel lanes.

.. table::

   ====== ==========================================================
   Cycle  Event
   ====== ==========================================================
   0      first RE of PRB p; the next registers move to the current
          ones
   1      prefetch of PRB p + 1 starts
   2-19   16 reads, and at most two writes already in the write
          pipeline
   22     last word in the next registers
   24     first RE of PRB p + 1, 2 cycles later
   ====== ==========================================================

Each PRB of pass B leaves 6 slots for the late writes, which are taken oldest
first. Even 32 late words, two whole PRBs, are written within pass B's first
six PRBs, before the prefetch of PRB 7 needs them, so with four detections in
one group a subband still takes 960 cycles. Assertions in the channel array
check in simulation that the port carries one access a cycle, that no word is
read before its lane's final-list hypothesis has written it in the same
subband, that each PRB's words are in place before its first RE, and that pass
B's REs reach the lanes without a gap.
