.. ============================================================================
.. specification.rst
.. Dammam-CPR carrier-phase recovery slice, specification
.. ============================================================================

=======================================
Dammam-CPR Carrier-Phase Recovery Slice
=======================================

1 Design
========

Dammam-CPR is a pilot-aided Kalman carrier-phase recovery slice for a coherent
optical DSP. The modem carries 32 slices, 16 for each polarization, and its
core clock is the symbol rate divided by 64 (66 GBd / 64 = 1.03125 GHz). One
slice processes ``LANES`` lanes of equalized symbols, one symbol per lane in
every cycle. Four lanes are built, so a slice carries 4.125 GBd.

Upstream logic cuts each lane into blocks of 40 symbols bounded by pilots and
interleaves six blocks symbol by symbol. The 240 symbols of six interleaved
blocks form a group. In each lane a forward Kalman filter rotates every symbol
by its predicted phase, slices it, measures the phase error against the pilot
or the decision and updates the phase and frequency offset. The symbols and
their filtered states are stored in a bank. A backward Rauch-Tung-Striebel
(RTS) smoother then reads the group in reverse order, smooths both states and
derotates the stored symbols for output. The covariance recursion does not
depend on the data, so firmware computes both gain schedules and writes them
over APB.

The slice is one flat level, ``cpr_slice``, with ten SRAM macros. Its units
are listed in the following table.

.. table:: Units

   ==============  =========  =========  =================================================
   Unit            Module     Instances  Function
   ==============  =========  =========  =================================================
   Forward filter  cpr_fwd    LANES      rotate, slice, phase error, gain multiply, update
   Smoother        cpr_rts    LANES      backward RTS recursion, output derotation
   Symbol bank     cpr_bank   LANES      ping-pong SRAM pair, write staging, lane register
   Sequencer       cpr_seq    1          group, slot, position and bank control
   Gain tables     cpr_gain   1          two gain RAMs, gain pipeline to the lanes
   Registers       cpr_regs   1          APB slave, control, status, crossings
   Memory BIST     cpr_mbist  1          March C- over all ten macros at speed
   Tap bus         cpr_tap    1          two register stages of the 256-bit bus
   ==============  =========  =========  =================================================

Every kit cell and macro that the RTL names is held in a wrapper
(``sram_256x64``, ``gain_ram_64x64``, ``clock_gate``, ``clock_mux``,
``sync_2ff`` and ``reset_sync``).

1.1 Parameters
--------------

``LANES`` is a parameter of ``cpr_slice`` and may be 3, 4 or 5. Throughput,
the number of symbol SRAMs and the width of the symbol ports scale with it.
The built value is 4, chosen from the cell count of the first synthesis.

1.2 Throughput
--------------

Every lane accepts one symbol and emits one symbol in each cycle, sustained,
so the slice carries ``LANES`` symbols a cycle. With gapless input the forward
filter fills one bank in 240 cycles while the smoother empties the other in
240 cycles, and the banks swap every 240 cycles.

1.3 RTL freeze
--------------

The RTL is frozen as of 2026-12-23, at the RTL of commit c6c6bd3. The bench
then covered 100% of its lines and 99.9% of its branches, and caught 30 of
30 mutants over all modules and 18 of 20 in control logic. A later RTL change
needs a reason from a timing, layout or sign-off report, a review finding or
a failing test, and is recorded with that reason in the run records.

One such change followed on 2026-12-24. Run full5's sign-off closed the
forward stage 5 products 21.7 ps short of the core clock at SS, on paths
that begin with the Booth recoding of r in stage 5. Stage 4 now forms the
Booth digits of e and r, and the step m omega_p, and registers them for
stage 5 (section 4.2). The change moves logic across one register boundary
and is meant to leave every output unchanged, cycle by cycle; no formal
comparison of the two RTL versions was made. The bench (16 of 16 items),
coverage (100% of lines, 99.9% of branches) and mutants (30 of 30, 18 of 20
in control logic, the same two survivors) passed again on the changed RTL.

A second change followed on 2026-12-25, for three defects in the crossings
between pclk and clk found after release 1.0: each group keeps the format it
opened with (6.1), the clk side holds run low after its own reset until it
has seen presetn high (9), and GROUP_ERRORS is read through a filter
(interface specification, 4.1). The bench has a run for each of the first two
that fails on the earlier RTL, and the third has a proof of its own. The
change and its runs are recorded in run full9.

A third change followed on the same day. While groups were dropped once a
pclk cycle or faster, the read filter of GROUP_ERRORS never saw two equal
samples and kept returning the count from before the errors began. The count
is now read one pclk cycle after it is synchronized and read as 0 while a
flag of the clk reset's clear crosses (interface specification, 4.1). The
bench has a run that fails on the earlier RTL, and the crossing proof covers
the new read. The change and its runs are recorded in run full10.

2 Clocks and Modes
==================

2.1 Clocks
----------

The slice has two clocks, listed in the following table. They are asynchronous
to each other.

.. table:: Clocks

   =====  ========================================================  ============================================
   Clock  Domain                                                    Period
   =====  ========================================================  ============================================
   clk    lanes, sequencer, gain read ports, BIST, tap bus, status  0.96969 ns in func and mbist, 10 ns in shift
   pclk   APB slave, configuration registers, gain RAM write ports  10 ns
   =====  ========================================================  ============================================

In mbist mode a ``clock_mux`` moves each gain RAM's write clock from ``pclk``
to ``clk``, so that BIST runs every macro at speed from one domain. Its select
is ``test_mbist_en``, which is static in every mode.

2.2 Modes
---------

Three timing modes are signed off. The static test inputs take the values in
the following table.

.. table:: Modes

   =====  =========  ============  =============  ==========================
   Mode   test_mode  test_scan_en  test_mbist_en  Clocks
   =====  =========  ============  =============  ==========================
   func   0          0             0              clk 0.96969 ns, pclk 10 ns
   shift  1          1             0              clk and pclk 10 ns
   mbist  0          0             1              clk 0.96969 ns, pclk 10 ns
   =====  =========  ============  =============  ==========================

3 Number Formats
================

The number formats are listed in the following table. Phases wrap, and every
sum of phases or frequencies is taken modulo 2^24.

.. table:: Number formats

   ==================  ============================================================
   Quantity            Format
   ==================  ============================================================
   Symbol I, Q         8-bit two's complement
   theta               24-bit unsigned, one unit is 2 pi / 2^24
   omega               24-bit two's complement, one unit is 2 pi / 2^24 per symbol
   cos, sin            9-bit two's complement, full scale 255
   Derotated y         9-bit two's complement (-255 to 255)
   Weight w            9-bit two's complement, scaled by 2^13
   Phase error e       12-bit two's complement, 512 units per radian (e' 13-bit)
   K_theta             16-bit two's complement, Delta theta = K_theta e
   K_omega             16-bit two's complement, Delta omega = (K_omega e) >>> 8
   C11, C12, C21, C22  16-bit two's complement, 11 fraction bits (Q4.11)
   ==================  ============================================================

In this document ``>>>`` is an arithmetic shift right (a floor division by a
power of two), ``sat_n(v)`` clamps v to the range of an n-bit two's
complement number, and ``wrap(v)`` keeps the low 24 bits.

3.1 Constellations
------------------

The equalizer scales its output so that the constellation points lie at the
levels in the following table. The slicer decides each of I and Q on its own.

.. table:: Constellation levels and slicer thresholds

   ==========  ===================  ==============================================
   Format      Levels of I and Q    Decision on y
   ==========  ===================  ==============================================
   QPSK        -64, 64              64 if y >= 0, else -64
   16QAM       -96, -32, 32, 96     96 if y >= 64, 32 if y >= 0, -32 if y >= -64,
                                    else -96
   ==========  ===================  ==============================================

3.2 Phase table
---------------

cos and sin of a phase theta come from a quarter-wave table with a 10-bit
index. Let p = theta[23:12], q = p[11:10], k = p[9:0] and k' = 1023 - k. The
table is T[k] = round(255 sin(2 pi (k + 0.5) / 4096)) for k from 0 to 1023,
which lies between 0 and 255. The quadrant selects the entries and signs as in
the following table.

.. table:: Quadrant selection

   =  ======  ======
   q  cos     sin
   =  ======  ======
   0  T[k']   T[k]
   1  -T[k]   T[k']
   2  -T[k']  -T[k]
   3  T[k]    -T[k']
   =  ======  ======

The table is centered on half a step, so a phase is represented by
2 pi (p + 0.5) / 4096 and no entry needs the value 256.

3.3 Rotation
------------

A symbol x = (xi, xq) is rotated by -theta as

* yi = (xi cos + xq sin) >>> 8
* yq = (xq cos - xi sin) >>> 8

with cos and sin from 3.2. Both sums fit 17 bits, and the results lie between
-255 and 255.

3.4 Decision weights
--------------------

The phase detector multiplies y by the weight w = d* / abs(d)^2, scaled by
2^13 and rounded to the nearest integer, so that it never divides. For a
decision d the weight comes from the constant table below, with the signs
wi = sign(di) abs(wi) and wq = -sign(dq) abs(wq). At a pilot the weight is the
one that firmware writes into the forward gain word.

.. table:: Decision weights (magnitudes)

   =======  =======  =======  =======
   abs(di)  abs(dq)  abs(wi)  abs(wq)
   =======  =======  =======  =======
   64       64       64       64
   32       32       128      128
   96       96       43       43
   96       32       77       26
   32       96       26       77
   =======  =======  =======  =======

4 Forward Filter
================

4.1 Recursion
-------------

The state of a block is x = (theta, omega) with the transition
F = [[1, 1], [0, 1]] from one position to the next. Each of the six slots has
its own state, held in a six-entry slot state register. The symbol at position
k of slot s, with predicted state (theta_p, omega_p), is processed in six
steps.

1. The predicted state is read from the slot state register. At position 0 of
   a group that starts from the reset state (6.5) it is (0, 0) instead.
2. y = rotate(x, theta_p) as in 3.3.
3. d = slice(y), and the weight w is the decision weight of d, or the pilot
   weight where the forward gain word marks position k as a pilot.
4. e_full = yi wq + yq wi and r_full = yi wi - yq wq, e = sat_12(e_full >>> 4)
   and r = sat_12(r_full >>> 4). Elsewhere than at a pilot at position 0 the
   error is e' = e and the turn correction is t = 0. At a pilot at position 0
   the quarter turn t that brings the pilot nearest to its reference is taken
   from the turn correction table below, theta_p is replaced by
   wrap(theta_p + t 2^22), and e' is the error after that turn.
5. dt = K_theta e' and dw = (K_omega e') >>> 8, both exact integer products.
6. theta_f = wrap(theta_p + dt) and omega_f = wrap(omega_p + dw). The next
   prediction is theta_n = wrap(theta_f + m omega_f), omega_n = omega_f, with
   m = 201 at position 39 and m = 1 elsewhere, and it is written to the slot
   state register.

The factor 201 carries the state from position 39 of a block to position 0 of
the same slot's next block, 240 - 39 = 201 symbols later on the line. The
word ``{xi, xq, theta_f, omega_f}`` is written to the bank.

A decision-directed loop cannot see a rotation by a quarter turn. Its phase
detector reads 0 at every multiple of 90 degrees, because both constellations
look the same after a quarter turn, so the 38 decisions of a block would hold a
rotated lane for good. The pilot at position 0 is a known symbol, so the signs
and sizes of Re(y w) and Im(y w) tell the four cases apart. The turn correction
is given in the following table.

.. table:: Turn correction at a position 0 pilot

   ========================  =  ==  ==================
   Condition                 t  e'  Pilot phase off by
   ========================  =  ==  ==================
   abs(r) >= abs(e), r >= 0  0  e   under 45 degrees
   abs(r) >= abs(e), r < 0   2  -e  about 180 degrees
   abs(r) < abs(e), e > 0    1  -r  about +90 degrees
   abs(r) < abs(e), e <= 0   3  r   about -90 degrees
   ========================  =  ==  ==================

After the turn the pilot error can still be up to 45 degrees, so a lane can
make decision errors until the filter has pulled in, which with 16QAM can last
beyond its first group.

4.2 Stage plan
--------------

The loop closes in exactly six register stages. Stage 6 writes the slot state
register and stage 1 reads it. Slot order guarantees at least six cycles
between two symbols of one slot, so the state is always written before it is
read. Each stage carries its own valid bit and its registers are clock gated
by that bit, so a cycle without a symbol leaves a bubble and the pipeline
always drains. The stage plan is given in the following table.

.. table:: Forward stage plan

   =====  =================================================================
   Stage  Work
   =====  =================================================================
   1      slot state read, cos and sin of theta_p
   2      four partial products of the rotation
   3      rotation sums, slice, weight from the constant table or the pilot
   4      e and r, one product depth, saturation, radix-4 Booth digits of
          e and r, m omega_p
   5      turn decision, K_theta and K_omega products, theta_p + m omega_p
   6      theta_f, omega_f, theta_n, slot state write, bank word
   =====  =================================================================

Stage 5 decides the turn and forms the products of both gains with e'. It
also forms theta_p + m omega_p, so that stage 6 adds the turn and the two
products to it. Stage 4 hands stage 5 the radix-4 Booth digits of e and r
and the step m omega_p with e, r and omega_p, so that stage 5 starts its
products and its sum from registers (theta_n = theta_p + t 2^22 + m omega_p + dt + m dw, all
modulo 2^24). The products may be formed from e and r ahead of the turn
decision and negated in stage 6, as long as the results equal the exact
integer definitions of step 5.

5 Smoother
==========

5.1 Recursion
-------------

The smoother reads each group in reverse order and runs the following
recursion for every slot, with the smoother gain word of position k.

* x_s(39) = x_f(39), and for k from 38 down to 0
* d = x_s(k+1) - F x_f(k), that is dtheta = wrap(theta_s(k+1) - theta_f(k) -
  omega_f(k)) and domega = wrap(omega_s(k+1) - omega_f(k)), both read as
  24-bit two's complement
* d' = (sat_16(dtheta >>> 6), sat_16(domega >>> 6))
* ctheta = C11 d'theta + C12 d'omega and comega = C21 d'theta + C22 d'omega
* theta_s(k) = wrap(theta_f(k) + (ctheta >>> 5)) and omega_s(k) =
  wrap(omega_f(k) + (comega >>> 5))

Each symbol is then derotated by theta_s(k) as in 3.3, and its outputs are
oi = sat_8(yi) and oq = sat_8(yq). The smoother never crosses a block
boundary.

5.2 Stage plan
--------------

The recursion holds exactly six registers, from stage 2 through a hold stage
to the slot state write, with a slot state register and valid bits of its own.
Derotation follows the loop and is fed forward. The stage plan is given in the
following table.

.. table:: Smoother stage plan

   =====  ========================================================
   Stage  Work
   =====  ========================================================
   1      SRAM word into the lane register through the bank mux
   2      slot state read, d and d'
   3      C d partial products
   4      C d sums
   5      x_s = x_f + C d
   6      hold, cos and sin of theta_s
   7      slot state write, derotation partial products
   8      derotation sums and saturation into the output register
   =====  ========================================================

6 Sequencer and Symbol Banks
============================

6.1 Groups
----------

Symbols arrive in slot order. The address a = 6 k + s of position k and slot
s runs from 0 to 239 within a group, and ``sym_in_start`` marks address 0.
The sequencer counts the addresses of accepted symbols. A group is complete
when its 240th symbol has been accepted. The group keeps the format that
CTRL.qam16 gave when it opened, and each symbol carries it to the slicer, so
a change of CTRL.qam16 by presetn never reaches symbols already accepted.

6.2 Banks
---------

Each lane has two ``sram_256x64`` banks. For each group the forward filter
writes one bank in arrival order while the smoother reads the other from
address 239 down to 0. Each bank has a full flag, set by its 240th write and
cleared by its 240th read. The banks swap when the write bank is full and the
read bank has been read out or was never filled. The first group after reset
therefore swaps alone, and no unwritten word is ever output. The write bank
can never fill before the read bank is read out, because the smoother reads
one word in every cycle from the swap on.

Symbols leave in reverse order within each group, tagged with position and
slot, one symbol for each lane in every cycle of the read.

6.3 Latency
-----------

The first output symbol of a group (address 239) leaves 18 cycles after the
group's last symbol is sampled at the pins, whatever gaps the input had. The
interface specification gives the edges.

6.4 Sequencer states
--------------------

The sequencer has three states, listed in the following table with their
response to a valid input symbol.

.. table:: Sequencer states

   ==========  ============================================  ================================================
   State       Entered                                       Valid symbol
   ==========  ============================================  ================================================
   RUN         at a start                                    the next address. A start is a drop (6.6)
   WAIT        after a complete group                        a start opens a group that continues the slot
                                                             states. Any other symbol is a stray, which is
                                                             ignored, counts one error and moves the state
                                                             to WAIT_FRESH
   WAIT_FRESH  after reset, when run is 0, after a drop or   ignored without error, unless it is a start,
               a stray symbol                                which opens a group from the reset state
   ==========  ============================================  ================================================

An ignored symbol changes no filter state, writes no memory and is not output.

6.5 Start from the reset state
------------------------------

A group opened from WAIT_FRESH starts position 0 of all six slots from the
reset state (0, 0) instead of the slot state register. A group opened from
WAIT continues each slot from the state that its position 39 left, as in 4.1.
The outputs of a group therefore depend only on the symbols of its own history
and never on the timing of gaps or dropped symbols.

6.6 Dropped groups
------------------

A start in the RUN state, before the current group is complete, drops the
partial group. The error counter counts one, the write counter returns to 0
and the new group opens from the reset state with this symbol at address 0.
Words of the dropped group that are still in the forward pipeline are
discarded at the bank by their group tag and never count toward the new
group. Their slot state writes land before the new group's first writes, and
the new group does not read them.

6.7 Stopping
------------

When run falls, symbols are ignored from the cycle in which the synchronized
run bit is seen low. A group in the RUN state is dropped and counts one
error. Complete groups already in the banks are still smoothed and output.
STATUS.idle is set once the forward pipeline, the write staging, both bank
flags and the smoother are empty, and it is clear while run is set or the clk
domain is in reset.

7 Gain Tables
=============

7.1 Words
---------

Two ``gain_ram_64x64`` macros hold the gains for positions 0 to 39. Entries
40 to 63 are not used. The word formats are given in the following table.

.. table:: Gain words

   ========  =====  ==========================
   Word      Bits   Field
   ========  =====  ==========================
   Forward   63:48  K_theta
             47:32  K_omega
             31     pilot flag
             30:18  reserved, written as 0
             17:9   pilot weight wi
             8:0    pilot weight wq
   Smoother  63:48  C11
             47:32  C12
             31:16  C21
             15:0   C22
   ========  =====  ==========================

Firmware computes the gains from the covariance recursion for the noise
figures of the link and writes the pilot weight w = d* / abs(d)^2 of each
pilot symbol, scaled as in 3.4. One pilot symbol serves each pilot position
for all slots and lanes.

7.2 Reads
---------

The read ports run on clk. The forward word of a position is read once, when
its slot 0 symbol enters stage 1, and is registered for stage 3 (weights) and
stage 5 (gains) of all lanes. The smoother word is read once, when the
position's slot 5 word is read from the bank, and is registered for stage 3
of all lanes. Each lane holds its own copy of these registers and of the
sequencer's stage tags, placed beside the lane, because a single register
would drive four lane datapaths about 35 um apart.

7.3 Writes
----------

The write ports run on pclk in func mode. A write is accepted only while
CTRL.run is 0, STATUS.idle is 1 and the synchronized test_mbist_en is 0.
Otherwise it is refused with apb_pslverr and the table keeps its contents.
Firmware therefore clears run and polls STATUS.idle before it writes a table.

8 Tap Bus
=========

A neighbor's 256-bit tap update bus with its valid crosses the slice from
north to south through two register stages on clk. ``tap_out_`` follows
``tap_in_`` by exactly two cycles, three cycles edge to edge at most. The
stages have no reset.

9 Resets
========

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
sampled by a ``reset_sync`` of two flip-flops without asynchronous clear, so
that both the assertion and the release of the internal reset are launched by
the domain clock. An asynchronous assertion would reach the flip-flops of one
cycle at different times, and an output could then leave with part of a
symbol. The clock must therefore run while its reset is asserted. In shift
mode (``test_mode`` high) the synchronizer is bypassed and the internal reset
follows the pin.

Every flip-flop that has a reset resets synchronously. Every clock gate is
held open while its domain's internal reset is asserted, so the reset reaches
gated flip-flops too. Datapath registers that are qualified by a valid bit
carry no reset.

The minimum length of each reset is given in the following table. It is the
synchronizer's depth, one cycle for the reset to act, and the longest path
that the reset must clear before the other domain can rely on the result. For
rst_n that path is the forward pipeline and write staging of a group in flight
(8 cycles) together with the clk-side half of the two synchronizers that carry
status to pclk.

.. table:: Minimum reset lengths

   =======  ======  ==============================================  =============
   Reset    Domain  Made up of                                      Minimum
   =======  ======  ==============================================  =============
   rst_n    clk     2 synchronizer + 1 act + 8 pipeline + 5 margin  16 clk cycles
   presetn  pclk    2 synchronizer + 1 act + 1 margin               4 pclk cycles
   =======  ======  ==============================================  =============

A reset of one domain alone has the effects listed in the following table.
No port accepts a transfer while the logic behind it is in reset.

.. table:: Effect of each reset alone

   =============  ==========================================================================
   Reset          Effect
   =============  ==========================================================================
   rst_n alone    Lanes, sequencer, banks, BIST and status counters clear. Symbols in flight
                  and both banks' contents are discarded and no symbol is output. Symbols
                  are ignored until the internal reset has released and a group start is
                  seen. CTRL, the gain tables and the tap bus keep their contents.
   presetn alone  CTRL clears, so ``run`` falls and the lanes stop as in 6.7. apb_pready is
                  low until one pclk cycle after the internal reset releases (interface
                  section 4.2). The clk domain, the gain tables and
                  the tap bus are not reset.
   both           All of the above. After its own reset the clk side keeps run low until
                  it has sampled presetn high, so no group opens on the CTRL value that
                  presetn's reset clears, even where the clk reset ends first.
   =============  ==========================================================================

The two tap bus stages have no reset, so a reset of this slice never drops a
neighbor's tap traffic.

10 Memory BIST
==============

``cpr_mbist`` runs March C- with a solid and a checkerboard background on the
eight symbol SRAMs in parallel and on both gain RAMs, at the clk period. It
starts when the synchronized ``test_mbist_en`` rises and reports on
``test_mbist_done`` and ``test_mbist_fail``, which hold until test_mbist_en
falls. A per-macro fail mask is readable over APB. BIST drives the macros
through muxes on address, data, write and enable, and never on the read data
path. The lanes must be idle before test_mbist_en rises.

One run takes 5,120 operations (two backgrounds, ten March C- operations on
each of 256 addresses), and test_mbist_done rises at the 5,128th rising edge
of clk, counting the first edge that samples test_mbist_en high as edge 1.

BIST overwrites every word of all ten macros, so both gain tables must be
written again before run is set.

11 Test
=======

Full scan uses SDFH flip-flops with a synchronous reset everywhere. There are
16 chains on clk and 1 on pclk, stitched by location within each clock domain,
so no lockup latch is needed. ASAP7 scan flip-flops have QN only, so chains
invert. No chain ends on the first stage of a synchronizer.

Clock gates are ICG cells behind ``clock_gate``. The enable is a registered
condition or the domain's internal reset, and test_mode forces the gate open.
Each pipeline stage of both filters is gated by its own valid bit.

12 Floorplan and Clocking
=========================

12.1 Placement
--------------

The outline is a rectangle of about 1.6:1 with its long side east-west. The
data flow runs from west to east and the tap bus from north to south. The
eight symbol SRAMs form a field in the middle of the core, two rows of four.
The forward filters fill the west region and the smoothers the east region,
each next to its own pins. Lanes 0 and 1 use the north row of macros and lanes
2 and 3 the south row, with lane 0 and lane 2 in the west half of the field.
The rows above, between and below the macro rows are of equal height.

Each lane's two banks face each other across a channel. Bank 0 is flipped
(FN) with its pins to the east, and bank 1 is not flipped (N) with its pins to
the west. The lane register, the bank mux and the write staging are placed in
the channel, so the smoother's read passes through no more than the bank mux
on its way to a lane register. A row segment narrower than 14 um beside a
macro gets no tap cell, so the channel is at least 14 um wide, the backs of
neighboring lanes' banks abut, and every shorter segment is covered by a
placement blockage.

The write buses of lanes 1 and 3 and the read buses of lanes 0 and 2 cross
the other lane's banks on M6, with a register at each end. Tap bus stage 1 is
placed in the rows above the field and stage 2 in the rows below. The middle
segment crosses the field on M5 and M7, where the macros block only M1 to M4.

The gain RAMs sit against the north edge with their backs to the field. The
forward gain RAM is at the east end of the west region, over lane 0's forward
filter, and the smoother gain RAM is at the west end of the east region, over
lane 0's smoother.

Pins follow the data flow. Lane pins on the west and east edges are grouped
north to south in lane order. clk, rst_n and the symbol controls enter the
west edge at mid-height. The 257 tap pins sit on the north and south edges
over the field, each ``tap_out_`` pin at the x of its ``tap_in_`` pin. pclk,
presetn, APB and test pins sit on the north edge in the west corner, clear of
the forward gain RAM. The pin order is given in the integration notes.

12.2 Clocking
-------------

clk enters on the west edge at mid-height, and a trunk carries it to the
center of the die, where the register tree starts. The SRAM clock pins are
hung on the tree after tree synthesis and tapped ahead of the channel
registers, as derived in 13.5. The clock arrivals at the ``sym_`` and ``tap_``
port registers stay within 30 ps of their mean, from which the port budgets
are counted.

pclk enters at the north-west corner. It clocks the APB slave and the
configuration registers in that corner and the gain RAM write ports on the
north edge.

12.3 Power grid and layers
--------------------------

Bumps at 50 um pitch, alternating VDD and VSS, feed M9 and M8 across the
whole block. M8 and M9 form a mesh that carries power only, with each rail on
at least 35% of both layers. Straps on M7, M6 and M5 bring the current down to
the followpin rails on M1 and M2, and the M5 straps cross the M4 supply
stripes of every macro. The layers are used as in the following table.

.. table:: Layer use

   ======  =========  ===================================================
   Layer   Direction  Use
   ======  =========  ===================================================
   M1, M2  V, H       cell rails (followpins), local routing
   M3, M4  V, H       local routing, macro pins and west and east pins (M4)
   M5      V          power straps, tap bus, north and south pins
   M6      H          power straps, lane buses over the SRAM field
   M7      V          power straps, tap bus over the SRAM field
   M8, M9  H, V       power mesh fed by the bumps
   ======  =========  ===================================================

Signal routing is limited to M1 to M7.

13 Sizes and Margins
====================

The sizes below are derived from the first full synthesis of ``cpr_slice``
(ORFS at the slow corner with the LVT and SLVT libraries, run in
``build/cpr_slice`` on 2026-12-22 on commit d35832b). The synthesis figures
are measured. The timing, power and IR figures were derived as budgets
before placement, and the measured figures of run full7 are given beside
them where a section has them. The SRAM and register file macros have
typical Liberty views only, so every figure that rests on them is marked as
an estimate.

13.1 Cells and area
-------------------

The first synthesis came out at about twice the plan's size, as the following
table shows. The growth is all in the lanes, whose forward filter and smoother
are 2.4 to 2.7 times their planned size.

.. table:: Cells and area of the first synthesis

   ==========================  ============  ============  ===========
   Unit                        Plan, cells   Cells         Area, um2
   ==========================  ============  ============  ===========
   Forward filter, each lane   4,500         about 12,000  about 1,480
   Smoother, each lane         5,500         about 13,400  about 1,640
   Other logic                 9,300         about 5,450   about 800
   fakeram_256x64              8             8             5,616
   fakeregfile_64x64           2             2             459
   Total                       about 50,000  107,058       19,350
   ==========================  ============  ============  ===========

The standard cells take 13,275 um2 against the plan's 7,000 um2. The
256x64 SRAM measures 16.72 x 42.0 um and the 64x64 register file
8.36 x 28.0 um, so the ten macros have a footprint of
8 x 702.24 + 2 x 234.08 = 6,086 um2.

13.2 Outline
------------

The core holds the standard cells and the macro footprints at 53%
utilization. The die has an aspect ratio of 1.6, and the core is inset by a
margin m = 2.16 um on every side (a whole number of sites, rows and M4
tracks). The die width W is therefore the root of

   (W - 2m) (W / 1.6 - 2m) = (A_cells + A_macros) / 0.53

where A_cells is the standard cell area and A_macros the macro footprint. The
core width and height are rounded to whole sites (0.054 um) and rows
(0.270 um). With the first synthesis the core area is
(13,275 + 6,086) / 0.53 = 36,530 um2, which gives a core of about 243.1 um by
150.4 um and a die of about 247.4 um by 154.7 um. The plan's 7,000 um2 of
cells gave 199 um by 124 um.

The outline is fixed at RTL freeze (section 1.3) from the synthesis of run
place4, whose cells take 13,675 um2. The die is 249.858 um by 156.060 um
(38,993 um2, 1.60:1) at a starting utilization of 53.0%. Run full6 did not
keep it: its floorplan stage sized the outline again from that run's
synthesis (13,576 um2 of cells), to 249.264 um by 155.790 um, since the
flow's configuration pinned no die area. The configuration has pinned
249.858 um by 156.060 um since (flow/config.mk); run full7 was built on
that outline (52.8% at floorplan with run full6's synthesis).

13.3 SRAM field and regions
---------------------------

Each lane's pair of banks with its channel needs 16.72 + 14 + 16.72 um, so the
field of two lanes side by side is at least 2 x (16.72 + 14 + 16.72) =
94.88 um wide. The bank edges are off the site grid, so the channel is rounded
up to 261 sites (14.094 um), one more than 14 um needs, and the field is
95.07 um wide. The field width does not depend on the cell area, so the larger
outline goes to the logic regions and to the rows between the macro rows. The estimates in the following table are
taken from the core of 13.2.

.. table:: Regions of the estimated core

   ========================================  ======  ===========
   Quantity                                  Plan    Estimate
   ========================================  ======  ===========
   Logic region width, west and east         52 um   74.0 um
   Rows above, between and below the macros  13 um   22.1 um
   Forward filters in the west region                54% of rows
   Smoothers in the east region                      60% of rows
   Other logic in the field rows                     9% of rows
   ========================================  ======  ===========

The two macro rows take 84.0 um of the 150.4 um core height, and the three
bands of rows share the rest equally. Each logic region has about 10,900 um2
of rows once the gain RAM is taken out, against 5,920 um2 of forward filters
in the west and 6,560 um2 of smoothers in the east. The field rows have about
8,680 um2 for about 800 um2 of other logic. The logic regions are therefore
fuller than the 53% average and the field rows much emptier, so placement is
expected to spread part of each filter into the field rows next to its lane's
channel.

13.4 Stage timing
-----------------

Every stage of both loops must fit the slow corner (SS, 0.63 V, 100 C) with
scan flip-flops, clock gates, 5% OCV and 30 ps of setup uncertainty. The
flip-flop and clock gate figures in the following table are read from the
kit's SS LVT Liberty at an input slew of 20 ps and a load of 2.9 to 5.8 fF.

.. table:: Budget of one pipeline stage

   ==================================================  =========
   Item                                                Time, ps
   ==================================================  =========
   Clock period (1.03125 GHz)                          969.7
   Setup uncertainty                                   -30
   SDFHx1 setup on D                                   -25
   OCV on 150 ps of unshared clock path, both sides    -15
   Left for the data path with its 5% late derate      899.7
   Left for the data path before the derate (/ 1.05)   856.9
   SDFHx1 clock to QN (73 to 90 ps)                    -80
   Logic and wire                                      about 780
   ==================================================  =========

An 8 x 8 multiply takes most of a stage in ASAP7 at this corner, so every
multiply has a stage of its own. The budget uses LVT figures. SLVT cells,
which the specification caps at 25% of all cells, are kept for the worst
paths, and the forward loop is the likeliest of them.

A clock gate's enable must arrive about 45 ps before the clock edge at the
ICG, which sits about 30 to 45 ps ahead of its flip-flops, so an enable path
has 50 to 65 ps less than a data path. Every enable is a registered condition
with little logic behind it, so this costs no stage any of its budget.

13.5 SRAM read and hold
-----------------------

The smoother's SRAM read must reach the lane register in the same cycle,
through no more than the bank mux. The path is estimated in the following
table.

.. table:: SRAM read path (estimate)

   ==============================================  ==========
   Item                                            Time, ps
   ==============================================  ==========
   Clock to output, typical view                   218
   Clock to output with the 10% derate             240
   Wire of about 20 um with its buffer             15
   Bank mux                                        35
   Lane register setup                             25
   Setup uncertainty                               30
   Total                                           about 350
   ==============================================  ==========

The read therefore leaves more than 600 ps of a 969.7 ps cycle. The macros
need 50 ps of hold on every input, and the hold uncertainty adds 8 ps. A
channel register's clock to output at the fast corner is about 37 to 45 ps
after the early derate, so every macro input would be about 20 ps short and
need delay cells. The SRAM clock pins are tapped about 50 ps ahead of the
channel registers instead, which leaves about 30 ps of hold margin and costs
50 ps of setup only on the paths into the macros, where the margin is large.
All of these figures are estimates.

13.6 Tap bus
------------

The tap bus ports have a budget of 485 ps at each edge, counted from the mean
clock arrival at the port registers. That leaves
969.7 - 485 - 30 = about 455 ps from each north pin to its stage 1 register,
setup included, and from each stage 2 register to its south pin. The middle
segment, from stage 1 above the field to stage 2 below it, has a full cycle.
The bus therefore takes two cycles inside the slice and three cycles from the
north neighbor's register to the south neighbor's register.

The 257 tap wires cross the 95.07 um field. If all of them run on M7 they take
257 of its 1,485 tracks there (0.064 um pitch), about 17%. Over each macro
row M6 carries one lane's write bus and the other lane's read bus, about 140
wires on 656 tracks (21%).

13.7 Power and IR drop
----------------------

The specification's limit is 3% static drop per rail at 1.25 times the
peak-load power. Sign-off computes the drop at the measured peak power, so
the limit there is 3% / 1.25 = 2.4%. It is split between the layers as in
the following table.

.. table:: IR drop shares at peak-load power

   ======================  =====
   Part of the grid        Share
   ======================  =====
   M9 and M8               1.8%
   M7 to M5                0.3%
   M4 and below            0.3%
   Total                   2.4%
   ======================  =====

Lateral spread in M9 and M8 dominates the drop, so each rail takes at least
35% of both layers. M5 to M7 give the grid at most 20% of their tracks in any
region, which leaves the tap bus and the lane buses their room.

Peak load is full-rate random 16QAM or scan shift, whichever draws more in
the testbench's activity. Both were measured on run full10's final netlist
with its extracted parasitics, at the typical corner (TT, 0.7 V, 25 C), as
the following table shows. For IR analysis the sign-off configuration adds
2.5 mW to each 256x64 macro and 1.0 mW to each 64x64 macro, 22.0 mW in all,
to the power that their Liberty views give.

.. table:: Peak load, run full10 (TT, 0.7 V, 25 C, estimates)

   ==============================  ====================  =====================
   Item                            Workload              Scan shift
   ==============================  ====================  =====================
   Activity                        test=workload         all 17 chains
   Clocks                          clk 0.96969 ns,       clk and pclk 10 ns
                                   pclk 10 ns
   Standard cells                  30.6 mW               9.07 mW
   Macros, by their Liberty views  29.6 mW               4.53 mW
   Macro allowance for IR          22.0 mW               not added
   Total                           82.2 mW               13.60 mW
   Measured by                     sign-off power check  own shift power check
   ==============================  ====================  =====================

The workload is the testbench's run of twelve gapless groups of random
16QAM on all four lanes, with random traffic on the tap bus. Scan shift is a
gate-level simulation that shifts random data through all 17 chains for 300
cycles after filling them. The workload draws 6.0 times the scan shift
power, and still 2.3 times as much if the macro allowance is added to scan
shift too (35.6 mW). The peak load is therefore the full-rate workload,
82.2 mW at TT in run full10 (82.5 mW in runs full7 and full9). Scan shift takes more energy in each of its
cycles (about 136 pJ, against about 58 pJ for the workload without the
allowance), but it runs at 100 MHz, about a tenth of the core clock.

Power is read at TT because the sign-off command measures it at the typical
corner of the first mode (func) unless its configuration names another, and
the slice's configuration names none. TT is also the only corner at which
the SRAM macros have Liberty views, so cells and macros are taken at the same
voltage and temperature. The shift power check reads the same corner, so the
two figures compare. Power at SS and FF was not measured, and glitch
power is left out because the activity comes from simulations without cell
delays. The macros' Liberty views are typical only, so both totals and the
macro rows are estimates.

The static IR map at 1.25 times this peak-load power, from the real bump
locations, is a check of the project's own and is described with that check.

On the estimated die at least seven bumps of each rail land at every offset
of the bump array, where the plan's outline had as few as four. The farthest
point of the die is about 110 um from the nearest bump of its rail at the
worst offset, about as far as on the plan's outline, so the larger outline
does not relax the M8 and M9 shares. Both figures are estimates from the bump array stepped in 5 um
offsets. The drop is signed off at the worst offset.
