.. ============================================================================
.. interface.rst
.. Ports, registers and access rules of cpr_slice
.. ============================================================================

=================================
Dammam-CPR Slice Interface
=================================

1 Ports
=======

Port names start with the prefix of their interface. Widths are given for
``LANES`` lanes, and lane n occupies bits [8n+7:8n] of each I and Q bus. Every
``sym_`` and ``tap_`` port is registered at the boundary inside the slice. The
ports are listed in the following table.

.. table:: Ports

   ======================  =====  ==========  =====  ===============================================
   Port                    Dir    Width       Clock  Function
   ======================  =====  ==========  =====  ===============================================
   clk                     in     1           -      core clock, west edge
   rst_n                   in     1           -      clk domain reset, active low
   pclk                    in     1           -      APB clock, north edge
   presetn                 in     1           -      pclk domain reset, active low
   sym_in_valid            in     1           clk    symbols valid on every lane
   sym_in_start            in     1           clk    this symbol is address 0 of a group
   sym_in_i                in     8 LANES     clk    I of each lane, two's complement
   sym_in_q                in     8 LANES     clk    Q of each lane, two's complement
   sym_out_valid           out    1           clk    derotated symbols valid on every lane
   sym_out_position        out    6           clk    position in the block (0 to 39)
   sym_out_slot            out    3           clk    slot in the group (0 to 5)
   sym_out_i               out    8 LANES     clk    derotated I of each lane
   sym_out_q               out    8 LANES     clk    derotated Q of each lane
   tap_in_data             in     256         clk    neighbor's tap update bus, north edge
   tap_in_valid            in     1           clk    tap bus valid
   tap_out_data            out    256         clk    tap_in_data two cycles later, south edge
   tap_out_valid           out    1           clk    tap_in_valid two cycles later
   apb_paddr               in     12          pclk   byte address
   apb_psel                in     1           pclk   select
   apb_penable             in     1           pclk   access phase
   apb_pwrite              in     1           pclk   write
   apb_pwdata              in     32          pclk   write data
   apb_prdata              out    32          pclk   read data
   apb_pready              out    1           pclk   ready, low while presetn's reset acts
   apb_pslverr             out    1           pclk   refused access
   test_mode               in     1           -      scan test, forces clock gates open
   test_scan_en            in     1           -      scan shift enable
   test_scan_in            in     17          -      chain inputs, 0 to 15 on clk, 16 on pclk
   test_scan_out           out    17          -      chain outputs
   test_mbist_en           in     1           -      memory BIST enable and start
   test_mbist_done         out    1           clk    BIST finished
   test_mbist_fail         out    1           clk    BIST found a fault
   ======================  =====  ==========  =====  ===============================================

Outputs that carry no transfer hold their last value. sym_out_position,
sym_out_slot, sym_out_i and sym_out_q change only in a cycle in which
sym_out_valid is high.

2 Symbol Streams
================

2.1 Input
---------

A symbol is transferred on every rising edge of clk at which sym_in_valid is
high. There is no ready signal, so the slice accepts or ignores every symbol
as the sequencer state of the specification prescribes. Symbols are ignored
while CTRL.run is 0, while the clk domain is in reset, and until the first
sym_in_start after either.

Let E1 be the first rising edge of clk that samples rst_n high. With CTRL.run
already set, the first symbol that can be accepted is the one sampled at E5,
and it must carry sym_in_start. The internal reset releases after E2, and the
run bit reaches the sequencer after E4 through its synchronizer.

A change of CTRL, at the pclk edge that completes a write or at the third pclk
edge that samples presetn low, is seen first by the symbol sampled at the
third rising edge of clk after that pclk edge (one edge later if the
synchronizer resolves late). After a reset of the clk domain, run is seen
only once presetn has been sampled high in clk, so a clk reset that ends
while presetn is still asserted never lets a symbol in on the CTRL value that
presetn's reset clears.

2.2 Output
----------

Each complete group leaves as 240 transfers in reverse address order, from
position 39 slot 5 down to position 0 slot 0, with sym_out_valid high. Every
symbol of a group is sliced in the format that CTRL.qam16 gave when the group
opened.

Let E0 be the rising edge of clk that samples a group's last symbol (address
239) at the pins into the boundary register. Each complete group leaves as 240
transfers in consecutive cycles, and its first transfer is sampled at E0 + 19,
whatever gaps the input had. The transfer is driven after edge E0 + 18. The 18 cycles after the boundary register are six forward
stages, the bank word, the write staging, the SRAM write with the swap, the
SRAM read, the lane register and seven smoother stages.

3 Tap Bus
=========

tap_out_data and tap_out_valid equal tap_in_data and tap_in_valid sampled two
rising edges of clk earlier, in every cycle and through any reset of the slice.

4 APB
=====

The APB slave follows the AMBA 3 APB protocol on pclk. It answers every access
with zero wait states once apb_pready has risen after presetn. Reads have no
side effect. Whether a write is accepted is decided at the edge that ends its
setup phase.

4.1 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses and every register is 32 bits wide. An access to an address not
listed, or a write to a read-only register, is refused with apb_pslverr, and
a refused read returns 0.

.. table:: Register map

   ===============  ============  ======  ====================================================
   Address          Name          Access  Contents
   ===============  ============  ======  ====================================================
   0x000            ID            RO      0x4350_5201
   0x004            CTRL          RW      [0] run, [1] qam16 (0 QPSK, 1 16QAM), bits 31:2
                                          read as 0 and are ignored on write
   0x008            STATUS        RO      [0] idle, [1] mbist_done, [2] mbist_fail,
                                          [3] mbist_en (synchronized)
   0x00C            GROUP_ERRORS  RO      [15:0] dropped and stray groups, wraps at 2^16
   0x010            MBIST_MASK    RO      [9:0] failing macros (lane n bank b at bit 2n+b,
                                          forward gain RAM at bit 8, smoother at bit 9)
   0x200 + 8 p      FWD_GAIN_LO   WO      forward gain word bits [31:0] of position p
   0x204 + 8 p      FWD_GAIN_HI   WO      bits [63:32], and write the word
   0x400 + 8 p      RTS_GAIN_LO   WO      smoother gain word bits [31:0] of position p
   0x404 + 8 p      RTS_GAIN_HI   WO      bits [63:32], and write the word
   ===============  ============  ======  ====================================================

Position p runs from 0 to 63. A read of a gain address returns 0 without
error. One holding register serves both tables, so a HI write commits the last
accepted LO write of either table. CTRL and the holding register are reset to
zero. The status fields follow the clk domain through two-flop synchronizers
that have no reset, so the first read after presetn returns current status.
GROUP_ERRORS is read one pclk cycle after it is synchronized, so a new count
is readable one pclk cycle after the other status fields would show it. A read
returns a count that the counter held within the four pclk periods before the
rising edge of pclk that decides the read (the end of its setup phase, or P3
of 4.2), however fast the count changes. From the clear by the clk reset until 15 clk cycles after the
internal reset releases, GROUP_ERRORS reads as 0, with the synchronizers'
delay at either end.

4.2 Access after reset
----------------------

Let P1 be the first rising edge of pclk that samples presetn high.
apb_pready rises after P3, so the first access completes at P4, and a transfer
that waited through the reset completes then too. A transfer that waited
through the reset is decided at P3, from the state that the reset left.

5 Outcomes Where Requests Meet
==============================

The outcome of each case in which requests can meet on one address or
resource is given in the following table.

.. table:: Outcomes

   =====================================  ========================================================
   Case                                   Outcome
   =====================================  ========================================================
   Gain write while run is 1              refused with pslverr, table unchanged
   Gain write after run is cleared,       refused with pslverr until STATUS.idle reads 1
   before the lanes drain
   Gain write while test_mbist_en is      refused with pslverr, table unchanged, BIST unaffected
   high (synchronized)
   Gain LO write that is refused          holding register unchanged
   CTRL.qam16 changed while run is 1,     refused with pslverr, CTRL unchanged
   also by a write that clears run
   CTRL write with run 1 to 0             accepted. The lanes stop as the specification says
   Early group start                      the partial group is dropped and counts one error, the
                                          new group starts from the reset state
   Valid symbol without start after a     ignored, counts one error, the next group starts from
   complete group                         the reset state
   Traffic stops mid-group                the partial group waits in the bank. It completes when
                                          traffic resumes, or is dropped by a start or by run
                                          falling
   Traffic stops at a group's end         every symbol of the group is output
   rst_n alone mid-traffic                no symbol leaves after the internal reset acts, until a
                                          new group completes. APB stays available
   presetn alone mid-traffic              run falls, the partial group is dropped, complete groups
                                          are output. pready is low during the reset
   First APB access after presetn         answered normally once pready is high
   First symbol after rst_n               ignored until the internal reset releases and a start
                                          arrives with run set
   BIST start                             rising test_mbist_en (synchronized) starts one run
   BIST result                            done and fail hold until test_mbist_en falls, and clear
                                          at the third rising edge of clk that samples it low. A
                                          run that ends before then may raise done until that edge
   =====================================  ========================================================
