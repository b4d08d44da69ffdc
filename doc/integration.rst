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
chip-level signal can be routed over it.

1.1 Tap bus
-----------

The north neighbor drives ``tap_in_`` and the south neighbor takes
``tap_out_``. Each ``tap_out_`` pin leaves the south edge at exactly the x of
its ``tap_in_`` pin on the north edge, so the bus runs straight from one slice
into the next without a turn. Both neighbors must use the order in the
following table, which is the same on both edges.

.. table:: Tap bus pin order

   =====  ========================================  =====  ========
   Edge   Pins, from west to east                   Layer  Pitch
   =====  ========================================  =====  ========
   north  tap_in_data[0] to [255], tap_in_valid     M5     0.336 um
   south  tap_out_data[0] to [255], tap_out_valid   M5     0.336 um
   =====  ========================================  =====  ========

The 257 pins are centered on the SRAM field, which is centered on the die.
The bus takes two cycles of clk through each slice and keeps running through
any reset of the slice.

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

2 Clocks and Resets at the Boundary
===================================

The slice has no clock divider, so the chip supplies clk at the core clock
itself (66 GBd / 64). It must be the clock that times the neighbors' symbol
and tap registers, because the port budgets assume one clock across the
boundary. The budgets are counted from the mean clock arrival at the slice's
port registers. For run full7 that mean is 423.4 ps at the slow corner and
246.1 ps at the fast corner for clk (659 port registers), and 201.6 ps and
111.6 ps for pclk (97), with every port register within 22.1 ps of its mean
(the project's port clock check on the final parasitics). The Liberty views
give each clock's insertion over all its registers as the minimum and
maximum clock tree path: clk 321 to 451 ps slow and 201 to 268 ps fast,
pclk 145 to 189 ps slow and 92 to 107 ps fast. pclk is the APB clock,
asynchronous to clk.

Both resets may be asserted at any time and without regard to their clock.
Each is sampled by a synchronizer on its own clock, so the clock must run
while its reset is asserted, and each reset must last at least the minimum
length of the specification, section 9. Either reset may be used alone.

The test inputs are static in functional operation, with test_mode,
test_scan_en and test_mbist_en held low. Scan shift runs both clocks at
100 MHz through 16 chains on clk and one on pclk (``test_scan_in[16]``). ASAP7
scan flip-flops have an inverting output, so every chain inverts.

3 Firmware
==========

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

Memory BIST tests all ten macros at the clk period. It is run as follows.

1. Stop the lanes as in steps 1 and 2 of 3.1.
2. Hold test_mode and test_scan_en low, keep clk at its functional period and
   raise test_mbist_en.
3. Wait for test_mbist_done, or for STATUS.mbist_done. A run takes about
   5,100 cycles of clk (about 5 us).
4. Read test_mbist_fail or STATUS.mbist_fail. MBIST_MASK names the failing
   macros.
5. Lower test_mbist_en, which clears done and fail.
6. Load both gain tables again as in 3.1, because BIST overwrites every word
   of every macro.

Gain writes are refused while test_mbist_en is high.

4 Power and Bumps
=================

The bumps at 50 um pitch, alternating VDD and VSS, feed the slice's M9 and M8
directly. The IR limit of the slice is counted from the bumps, so the drop in
the bumps and the package belongs to the chip's own budget. Slices stacked
north to south meet the bump array at different offsets, and the slice is
signed off at the worst offset. On the frozen outline (249.858 um by 156.060
um), flow/bumps.py takes the worst offset as a VDD bump at (50, 10) um from
the block origin, which leaves a point of the grid 108.2 um from the nearest
bump of one rail (the best offset leaves 60.4 um); its feed points are in
flow/power_sources.toml. Run full7's sign-off read a static drop of 2.36% on
VDD and 2.13% on VSS there, against 2.4%.

5 Hand-off Views
================

``make views`` builds the hand-off views in the following table from the
routed database, in build/views, and checks them (flow/check_views.py). They
were built and checked for run full7.

.. table:: Hand-off views

   =======  ================================================================  ====================
   View     Contents                                                          Status
   =======  ================================================================  ====================
   GDS      routed layout                                                     built, run full7
   LEF      outline, pins and routing obstructions                            built and checked,
                                                                              run full7
   Liberty  port timing at the slow and fast corners, each written in a       built and checked,
            session with only its corner's libraries                          run full7
   Netlist  Verilog netlist of the routed design                              built, run full7
   SPEF     extracted parasitics                                              built, run full7
   SDC      the flow's functional constraints with the scan enable free;      built, run full7
            the shift and mbist modes are in the project's constraints
   =======  ================================================================  ====================

The check holds the LEF's size to the die and its pins and both models' pins
to the netlist's 778 port bits, and each clock-to-output and clock tree
delay of the fast model below the slow one's. Both models carry VDD and VSS
as input pins without timing, not as pg_pin groups, as write_timing_model
writes them.

The kit has no layout for the SRAM and register file macros, so they appear
in the GDS as empty cells. Their Liberty views are typical only, so timing
through them in the slice's Liberty view is an estimate.
