.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

==================================
Dammam-CPR Slice Integration Notes
==================================

1 Placement in the Chip
=======================

``cpr_slice`` is a hardened block that recovers the carrier phase of four
lanes of equalized symbols. The chip holds 32 slices, 16 for each
polarization, so that 16 slices of 4.125 GBd carry the 66 GBd of one
polarization. The slices are stacked north to south. Symbols enter each slice
on its west edge and leave on its east edge, and a neighbor's tap update bus
passes through every slice from north to south. The outline and its
derivation are given in the specification (Dammam-CPR Carrier-Phase Recovery
Slice, section 13.2).

The slice uses M1 to M7 for signals and M8 and M9 for its power grid, so no
chip-level signal can be routed over it. All positions in these notes are
given from the slice's origin, the south-west corner of its die, which is
also the origin of the LEF view.

1.1 Tap bus
-----------

The tap bus passes straight through the slice, bit for bit, without
reordering or inversion. The north neighbor drives ``tap_in_`` and the south
neighbor takes ``tap_out_``. Each ``tap_out_`` pin leaves the south edge at
exactly the x of its ``tap_in_`` pin on the north edge, so slices stacked
north to south join without a turn. The 257 pins of each edge are on M5 at a
pitch of 0.336 um and are centered on the SRAM field, which is centered on the
die. Bit i of the data lies at x = 81.900 + 0.336 i um, and the valid follows
bit 255 at the next pitch.

The connection to both neighbors is given in the following table, for
neighbors that are slices themselves. Any other neighbor must present bit i
of its bus at the same x.

.. table:: Tap bus connections

   =====  =================  ================  =================  ================  ================
   Bit    North neighbor     North edge        South edge         South neighbor    x, um
   =====  =================  ================  =================  ================  ================
   i      tap_out_data[i]    tap_in_data[i]    tap_out_data[i]    tap_in_data[i]    81.900 + 0.336 i
   0      tap_out_data[0]    tap_in_data[0]    tap_out_data[0]    tap_in_data[0]    81.900
   1      tap_out_data[1]    tap_in_data[1]    tap_out_data[1]    tap_in_data[1]    82.236
   127    tap_out_data[127]  tap_in_data[127]  tap_out_data[127]  tap_in_data[127]  124.572
   128    tap_out_data[128]  tap_in_data[128]  tap_out_data[128]  tap_in_data[128]  124.908
   255    tap_out_data[255]  tap_in_data[255]  tap_out_data[255]  tap_in_data[255]  167.580
   valid  tap_out_valid      tap_in_valid      tap_out_valid      tap_in_valid      167.916
   =====  =================  ================  =================  ================  ================

Every slice must be placed unmirrored (R0). A slice mirrored about its
north-south axis would reverse the bit order, and one mirrored about its
east-west axis would put ``tap_in_`` on the south edge.

The bus takes two cycles of clk through each slice and three from the north
neighbor's register to the south neighbor's register. It keeps running
through any reset of the slice, but not in scan test (3.3). In run full7,
the last run in which this was counted, most registers of both stages were
placed in the rows between the two macro rows
(174 of the 257 of stage 1 and 204 of stage 2), not above and below the field
as the specification plans (section 12.1). The tap port budgets were met at
sign-off.

1.2 Other pins
--------------

The other pins are grouped as in the following table. The LEF view gives the
exact positions.

.. table:: Pin groups

   ==========================  ===================  ========================================================
   Pins                        Edge, layer, pitch   Order
   ==========================  ===================  ========================================================
   sym_in_i, sym_in_q          west, M4, 0.384 um   one group per lane, lane 0 northmost. Each group holds I
                                                    from bit 8n+7 down to 8n and then Q the same way, north
                                                    to south
   sym_in_valid, sym_in_start  west, M4, 0.384 um   at mid-height, followed by clk and rst_n to the south
   sym_out_i, sym_out_q        east, M4, 0.384 um   as sym_in_i and sym_in_q
   sym_out_valid and tags      east, M4, 0.384 um   at mid-height, sym_out_valid, sym_out_position[5:0] and
                                                    sym_out_slot[2:0], north to south
   pclk, presetn, APB, test    north, M5, 0.288 um  in the west corner, starting 2 um east of the core's
                                                    west edge. From west to east pclk, presetn,
                                                    apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite,
                                                    apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                                                    apb_pslverr, test_mode, test_scan_en, test_mbist_en,
                                                    test_mbist_done, test_mbist_fail, test_scan_in[16:0],
                                                    test_scan_out[16:0]
   ==========================  ===================  ========================================================

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The slice has no clock divider, so the chip supplies clk at the core clock
itself (66 GBd / 64). It must be the clock that times the neighbors' symbol
and tap registers, because the port budgets assume one clock across the
boundary. pclk is the APB clock, asynchronous to clk.

The port budgets of the constraints are counted from the mean clock arrival
at the slice's registers of that clock, taken again at each corner after
the clock tree. The arrival at the port registers themselves decides how far
the budgets hold at the boundary. Run full11's final parasitics were measured
twice, by the project's port clock check and by the sign-off clock check,
each over its own set of port registers (659 on clk and 97 on pclk for the
port clock check, which leaves out the scan ports, and 685 and 97 for the
sign-off check). The
results are given in the following table as the mean insertion and the
largest deviation of a port register from it. The corners are SS (0.63 V,
100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The port clock check does not
run at TT.

.. table:: Clock insertion at the port registers, run full11

   =====  ======  ====================  ====================
   Clock  Corner  Port clock check      Sign-off check
   =====  ======  ====================  ====================
   clk    SS      399.2 ps, 28.6 ps     398.2 ps, 36.2 ps
   clk    TT      not measured          294.1 ps, 26.8 ps
   clk    FF      232.2 ps, 11.2 ps     235.3 ps, 21.6 ps
   pclk   SS      201.5 ps, 14.5 ps     207.2 ps, 12.5 ps
   pclk   TT      not measured          149.4 ps, 8.5 ps
   pclk   FF      111.1 ps, 8.0 ps      117.2 ps, 6.7 ps
   =====  ======  ====================  ====================

The sign-off check's largest deviation on clk is that of
g_lane[0].u_fwd.s3_qam16, outside the port clock check's set. The Liberty
views give each clock's insertion over all its registers as the minimum and
maximum clock tree path at the rising edge (run full11's views: clk 298 to
399 ps slow and 188 to 248 ps fast, pclk 142 to 167 ps slow and 90 to 104 ps
fast). They have no
typical corner.

2.2 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low and may be asserted and released at any time, without regard to
their clock. Each is sampled by a reset synchronizer of two flip-flops
without asynchronous clear, so the clock must run while the reset is
asserted. Each reset must be held for at least the length in the following
table, which is the specification's minimum (section 9). E1 is the first
rising edge of clk that samples rst_n high, and P1 the first rising edge of
pclk that samples presetn high.

.. table:: Reset lengths

   =======  ======  ============  =====================  ==================================================
   Reset    Clock   Synchronizer  Minimum length         First transfer after the reset
   =======  ======  ============  =====================  ==================================================
   rst_n    clk     2 flip-flops  16 cycles (15.5 ns)    a symbol with sym_in_start sampled at E5, with
                                                         CTRL.run already set
   presetn  pclk    2 flip-flops  4 cycles (40 ns)       apb_pready rises after P3, and the first access
                                                         completes at P4
   =======  ======  ============  =====================  ==================================================

Either reset may be used alone, with the effects given in the specification,
section 9. No port accepts a transfer while the logic behind it is in reset.
The tap bus registers have no reset. In scan test (test_mode high) both
synchronizers are bypassed and each internal reset follows its pin.

Every other signal that crosses between clk and pclk passes a synchronizer
of two flip-flops, and so does test_mbist_en, which is asynchronous to both.
They are listed in the following table.

.. table:: Synchronizers

   ============================================  ===========  ====  =====
   Signal                                        Direction    Bits  Depth
   ============================================  ===========  ====  =====
   CTRL.run, CTRL.qam16                          pclk to clk  2     2
   presetn (run held after the clk reset)        pin to clk   1     2
   test_mbist_en (BIST start)                    pin to clk   1     2
   test_mbist_en (STATUS.mbist_en, gain writes)  pin to pclk  1     2
   STATUS.idle, mbist_done, mbist_fail           clk to pclk  3     2
   MBIST_MASK                                    clk to pclk  10    2
   GROUP_ERRORS (Gray code)                      clk to pclk  16    2
   GROUP_ERRORS clear flag                       clk to pclk  1     2
   ============================================  ===========  ====  =====

An increment changes one bit of the Gray count, and the constraints bound
every bit to one core period, so a pclk sample takes the count from before
an increment or after it, even when the count changes in consecutive clk
cycles. The clear by the clk reset changes every set bit at once, and a
sample taken while it crosses can mix the two counts. The clk side therefore
raises a flag with the clear and holds it for at least 16 core cycles, and
the flag crosses on a synchronizer of its own. The pclk side reads the count
one pclk cycle after it is synchronized and reads 0 while the synchronized
flag is high. A mixed sample falls within one core period of the clear, so
the flag has reached the next pclk edge, and that edge masks the sample.
A read therefore returns a count that the counter held, within the bound of
the interface specification (4.1). The project's crossing proof covers
this for a count that changes in consecutive clk cycles and for any pattern
of the clk reset, at 10 or 11 core cycles in each pclk period.
The bits of STATUS and MBIST_MASK are flags of their own and are not masked.
A read while test_mbist_en falls or rst_n acts can return some of them cleared
and others not, so the procedure of 3.2 reads them while test_mbist_en is
high.

2.3 Modes
---------

The slice has three signed-off modes, which the static test inputs select as
in the following table. Scan capture is used between shifts but is not a
signed-off mode (section 6).

.. table:: Modes

   =======  =========  ============  =============  ==========================  ==========
   Mode     test_mode  test_scan_en  test_mbist_en  Clocks                      Signed off
   =======  =========  ============  =============  ==========================  ==========
   func     0          0             0              clk 0.96969 ns, pclk 10 ns  yes
   shift    1          1             0              clk and pclk 10 ns          yes
   mbist    0          0             1              clk 0.96969 ns, pclk 10 ns  yes
   capture  1          0             0              not specified               no
   =======  =========  ============  =============  ==========================  ==========

test_mode forces every clock gate open and bypasses the reset synchronizers.
test_mbist_en selects the write clock and the write port of both gain RAMs
directly, without a synchronizer, so it may change only while no gain write
is in progress. In func and mbist the scan inputs are held at a constant
level.

3 Firmware and Test
===================

3.1 Loading the gains
---------------------

Firmware computes both gain schedules and loads them while the lanes are
stopped. The sequence is as follows.

1. Write CTRL with run 0, leaving qam16 as it is.
2. Read STATUS until idle (bit 0) is 1.
3. For each position p from 0 to 39, write FWD_GAIN_LO (0x200 + 8 p) and then
   FWD_GAIN_HI (0x204 + 8 p). Load the smoother table the same way at
   RTS_GAIN_LO (0x400 + 8 p) and RTS_GAIN_HI (0x404 + 8 p).
4. If the modulation changes, write CTRL with the new qam16 and run 0.
5. Write CTRL with run 1.

A gain write that ends with pslverr was refused and changed nothing, so
firmware repeats the LO and HI pair of that position. The first group after
run is set must begin with ``sym_in_start``, and it starts from the reset
state.

3.2 Memory BIST
---------------

Memory BIST runs March C- with a solid and a checkerboard background over all
ten macros at the clk period. It runs in the mbist mode of 2.3, with both
domains out of reset, as follows.

1. Stop the lanes as in steps 1 and 2 of 3.1. No gain write may be in
   progress.
2. Hold test_mode and test_scan_en low, keep clk at its functional period and
   raise test_mbist_en.
3. Wait for test_mbist_done. It rises at the 5,128th rising edge of clk,
   counting the first edge that samples test_mbist_en high as edge 1 (4.97 us
   at the core period). STATUS.mbist_done follows through its synchronizer.
4. Read test_mbist_fail or STATUS.mbist_fail. MBIST_MASK names the failing
   macros, lane n bank b at bit 2n + b, the forward gain RAM at bit 8 and the
   smoother gain RAM at bit 9.
5. Lower test_mbist_en, which clears done, fail and the mask. Before another
   run, wait until STATUS reads mbist_en 0 and mbist_done 0.
6. Load both gain tables again as in 3.1, because BIST overwrites every word
   of every macro.

Done, fail and the mask hold while test_mbist_en stays high. Gain writes are
refused while the synchronized test_mbist_en is high. An rst_n during a run
clears it, and if test_mbist_en is still high the run starts again from the
beginning once the reset ends. This holds also when the run had finished, and
E3 counts as edge 1 of the new run. For run full11 BIST passed on the final netlist
in gate-level simulation, and a fault planted in the smoother gain RAM set
fail (the project's BIST check).

3.3 Scan
--------

Full scan puts all 10,160 flip-flops of the slice on 17 chains, 16 on clk
and one on pclk. The chains are stitched by location within each clock, so
the chain lengths and the order of flip-flops can change from run to run.
Those of run full11 are given in the following table. ASAP7 scan flip-flops
have an inverting output, so a chain with an odd number of flip-flops
inverts.

.. table:: Scan chains, run full11

   ======================================  =====  =========  ==================================
   Chains                                  Clock  Flops      test_scan_out against test_scan_in
   ======================================  =====  =========  ==================================
   0 to 15                                 clk    624 each   true, 624 cycles later
   16                                      pclk   176        true, 176 cycles later
   ======================================  =====  =========  ==================================

Chain n runs from test_scan_in[n] to test_scan_out[n]. Scan shift is run as
follows.

1. Set the shift mode of 2.3 (test_mode 1, test_scan_en 1, test_mbist_en 0)
   and hold rst_n and presetn high.
2. Run clk and pclk at 100 MHz. They need no phase relation, because no chain
   passes from one clock to the other.
3. Drive each test_scan_in within 5 ns after the rising edge of its chain's
   clock and sample each test_scan_out at the next rising edge, as the test
   port budgets of the shift mode allow.
4. Shift 624 cycles to load or unload every clk chain, and 176 cycles for the
   pclk chain.
5. After scan test, assert rst_n and presetn for their minimum lengths before
   functional use, because the chains leave every register in an arbitrary
   state.

The tap bus registers are on clk chains (chains 4 to 10 in run full11, as
in run full9), so ``tap_out_`` carries scan
data, valid included, while the chains shift. The south neighbor must ignore
the tap bus during scan test. For run full11 a shift simulation through all
17 chains of the final netlist compared 14,456 bits over 1,448 cycles without
error (the project's scan check).

4 Power and Bumps
=================

The bumps at 50 um pitch, alternating VDD and VSS, feed the slice's M9 and M8
directly. The IR limit of the slice is counted from the bumps, so the drop in
the bumps and the package belongs to the chip's own budget. Because the rails
alternate in both directions, the bump pattern repeats every 100 um in x and
y and maps onto itself after a shift of 50 um in both. A slice therefore
meets the array with a VDD bump somewhere from 0 to 100 um in x and 0 to
50 um in y of its origin, and slices stacked north to south meet it at
different offsets.

flow/bumps.py steps that offset by 5 um in x and y on the frozen outline
(249.858 um by 156.060 um). It takes as worst the offset that leaves a point
of the die farthest from the nearest bump of its rail, as in the following
table.

.. table:: Bump offsets

   =====  ============  ==================  =================================
   Case   VDD bump at   Bumps, VDD and VSS  Farthest point from a rail's bump
   =====  ============  ==================  =================================
   Worst  (50, 10) um   7 and 8             108.2 um, VDD
   Best   (25, 5) um    10 and 10           60.4 um, VSS
   =====  ============  ==================  =================================

The slice is signed off at the worst offset, with the bump centers of the
following table. The sign-off IR check feeds each rail at the M9 straps under
each 16 um pad (flow/power_sources.toml, generated by flow/bumps.py).

.. table:: Bumps at the worst offset

   ====  ====================================================================
   Rail  Bump centers, um
   ====  ====================================================================
   VDD   (0, 60), (50, 10), (50, 110), (100, 60), (150, 10), (150, 110),
         (200, 60)
   VSS   (0, 10), (0, 110), (50, 60), (100, 10), (100, 110), (150, 60),
         (200, 10), (200, 110)
   ====  ====================================================================

Run full11's sign-off read a static drop of 2.37% on VDD (16.6 mV, at a
clock buffer of lane 0's bank) and 2.12% on VSS (14.9 mV, at the smoother
gain RAM) at this offset, against 2.4%. The project's IR map at 1.25 times
the peak-load power (flow/ir_map.tcl) read 2.757% on VDD and 2.483% on VSS
at the same offset, both at the smoother gain RAM, against 3%, in run full11
(runs/full11.rst). No other offset was analyzed. The peak-load power is given in the specification,
section 13.7.

5 Hand-off Views
================

``make views`` builds the hand-off views in the following table from the
routed database, in build/views, and checks them (flow/check_views.py). Each
corner and each mode is written in an OpenROAD session of its own. They were
built inside make signoff for run full11 (2026-12-25), and every item of
the check passed.

.. table:: Hand-off views

   ====================  ==============================================================
   View                  Contents
   ====================  ==============================================================
   cpr_slice.gds         routed layout
   cpr_slice.lef         outline, signal pins on their layers, obstructions on M1 to
                         M9, VDD and VSS pins on the M9 straps
   cpr_slice_slow.lib    port timing at SS (0.63 V, 100 C), VDD and VSS as pg_pin groups
   cpr_slice_fast.lib    port timing at FF (0.77 V, 0 C), likewise
   cpr_slice.v           Verilog netlist of the routed design
   cpr_slice.spef        extracted parasitics
   cpr_slice_func.sdc    boundary constraints of func, without derates, drivers or loads
   cpr_slice_shift.sdc   boundary constraints of shift, likewise
   cpr_slice_mbist.sdc   boundary constraints of mbist, likewise
   cpr_slice.sdc         the flow's own final constraints, for reference
   ====================  ==============================================================

The chip connects its supply on M9 only. The LEF gives 198 VDD and 198 VSS
vertical straps, each 0.496 um wide, with each rail repeating at a pitch of
1.24 um and the two rails alternating. VSS strap centers run from x = 2.460
to 246.740 um and VDD strap centers from x = 3.080 to 247.360 um, and the
straps run from y = 2.151 um to about 153.9 um. Each 16 um bump pad spans
about 13 straps of each rail, and its V9 vias must land on the straps of its
own rail only. M8 carries the grid but has no pins. M1 to M8 are covered by
obstructions, and M9 everywhere except over the straps.

Each mode's SDC defines clk and pclk at the periods of section 2.3, the case
values of the mode, and the port budgets of the constraints. The budgets
refer to the clock pin of one register whose arrival stands at the mean of
its clock, named in the file's header, so the mode SDCs time the block with
its netlist and SPEF, not with the Liberty views alone. The Liberty views
are written for the func mode. The check reads each SDC in OpenSTA on the
netlist and holds its clocks and case values to the project's constraints,
and holds the pins of the LEF and of both models to the netlist's 778 port
bits, the supply pins to pg_pin groups and to M9, and each clock-to-output
and clock tree delay of the fast model below the slow one's.

The kit has no layout for the SRAM and register file macros, so they appear
in the GDS as empty cells. Their Liberty views are typical only, so timing
through them in the slice's Liberty view is an estimate. The models' area
is the cell area (21,846 um2), not the die area.

6 Not Checked
=============

The items in the following table were not checked for run full11, or were
checked only in part. Figures that rest on the SRAM models are estimates
wherever these notes or the specification give them.

.. table:: Items not checked

   ========================  ==================================================================
   Item                      Status
   ========================  ==================================================================
   Gain RAM crossings        The gain RAMs are written on pclk and read on clk. The sign-off
                             crossing check does not see crossings inside the register file
                             macros, and timing has no arc between their two ports. Safe use
                             rests on the write rules (run 0 and STATUS.idle 1, 3.1), which the
                             testbench covers on the RTL and the synthesized netlist
                             (test=gain_rules).
   SRAM models               The fakeram and fakeregfile macros have typical Liberty views only
                             (0.7 V, 25 C). Timing through them at SS and FF uses those views
                             with a 10% derate, and the power, the IR drop and the timing
                             through them in the slice's Liberty views rest on them. Their GDS
                             cells are empty.
   Scan capture              Capture (test_mode 1, test_scan_en 0) is not a signed-off mode,
                             and the sign-off crossing search leaves out the shift mode. No
                             capture simulation, test patterns or fault coverage were made.
   test_mbist_en switching   The pin selects the gain RAMs' write clock without a synchronizer.
                             A change during a gain write was neither timed nor simulated, and
                             is excluded only by the procedure of 3.2.
   Synchronizers             The sign-off crossing check judges their structure only. The read
                             of GROUP_ERRORS is proved by the project's crossing check on a
                             model of the clk side, which does not see a change of the count
                             or flag logic in cpr_seq (2.2). The stability of the other status
                             bits rests on the testbench.
   Clock insertion at TT     Measured by the sign-off clock check only (2.1).
   Power at SS and FF        Not measured. Power is read at TT, without glitch power, because
                             the activity comes from a simulation without cell delays.
   Parasitics                One set of RC rules serves the slow and the fast corner, so wire
                             resistance and capacitance do not vary between corners.
   Bump offsets              The IR drop was computed at the worst offset only (section 4).
   DRC, LVS, antennas        DRC ran in the deck's 80 sampled windows. LVS traced metal to the
                             pins, because the kit has no LVS deck. The kit has no antenna
                             rules.
   ========================  ==================================================================
