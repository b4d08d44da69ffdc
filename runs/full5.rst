.. ============================================================================
.. full5.rst
.. Fifth pass: rails, hung clock pins, clock slew and repair on global routes
.. ============================================================================

====================================================================
Run full5: Rails, Hung Clock Pins and Repair on Global-Route Wires
====================================================================

Run full5 took cpr_slice from the RTL of commit c6c6bd3 (frozen) to GDS and
a sign-off run with the flow of commit d15c226, on 8 threads, in a build
folder that was empty at 21:37 on 2026-12-23. Each change over runs full3
and full4 answers a miss that those runs read:

- 4 M2 rail shorts at the upper SRAM row (run full4): each macro is placed
  where both its edges, as the macro placer snaps them to the M4 tracks,
  stand 0.027 um clear of the rails (flow/floorplan.tcl).
- 10 scan ports without a port buffer: a BUFx2 beside each of the 34 scan
  ports after stitching (flow/scan_stitch.tcl).
- mbist hold -485 ps at the gain RAM write port: the write clock mux's clk
  input is held back from the tree and hung on the register tree with the
  macro pins, 70 ps ahead of the flops' median (flow/cts_pre.tcl,
  flow/cts_post.tcl).
- Clock pin slew 69.4 ps at TT: each hung macro pin drives through a buffer
  of its own, and tree buffers whose sinks see over 80 ps at SS are sized
  up, or split at BUFx16f (flow/cts_post.tcl).
- Setup -93.8 ps and 49 slew violations on routed wires: design rules are
  repaired on global-route parasitics with a 30% slew margin, then setup
  (the worst fifth of the endpoints, four passes each) and hold
  (flow/grt_post.tcl).

The stages ran in the checkout's build folder from the working tree that
became commit d15c226: synthesis 21:37, floorplan 21:55, placement 21:57,
clock tree 22:28, routing from 22:45. A first clock tree stage with a hold
margin of 18 ps (22:09 to 22:26) inserted 11,236 hold buffers and was not
kept; the margin stayed at 10 ps. The sign-off run (section 5) ran from a
clean clone of the commit named there, whose stage inputs were the same, so
that ``make signoff`` rebuilt no stage. Figures are from that build folder's
logs and reports.

1 Floorplan, Synthesis and Placement
====================================

Synthesis is that of run full3 (113,720 cells). The floorplan hook placed
the upper SRAM row at y = 89.424 um (0.054 um from the rail centre below,
against 0.006 um inside the rail in run full4), the lower row at 24.912 um
(0.072 um) and the gain RAMs at 125.856 um (0.036 um)::

   Floorplan: g_lane\[0\].u_bank.u_ram0.u_macro at y 89.424 to 131.424 um, 0.054 and 0.066 um from the rail centres
   Floorplan: g_lane\[2\].u_bank.u_ram0.u_macro at y 24.912 to 66.912 um, 0.072 and 0.048 um from the rail centres
   Floorplan: u_gain.u_fwd_ram.u_macro at y 125.856 to 153.856 um, 0.036 and 0.044 um from the rail centres

Scan stitching gave the chains of run full3 (16 of 609 to 610 flops on clk,
158 on pclk) and 34 scan port buffers. Placement ended with setup met at SS
(WNS 0.0 ps), 116,536 cells and 13.7% SLVT, in 11 minutes.

2 Clock Tree
============

The hook held back the ten macro clock pins and the write clock mux's clk
input, then hung each through its own buffer (clkhang_0 to clkhang_10)::

   cts_post: flop clock arrival median 458.1 ps, macro target 408.1 ps
   cts_post: g_lane\[3\].u_bank.u_ram1.u_macro/clk on clkbin_net_8 by clkhang_7, arrival 374.1 ps for 388.1 ps, driver 5.1 um away
   cts_post: u_gain.u_rts_ram.u_macro/rclk on clkbin_net_6 by clkhang_9, arrival 369.6 ps for 388.1 ps, driver 25.6 um away
   cts_post: u_gain.u_write_clock_mux.u_mux/B1 on clkbin_net_6 by clkhang_10, arrival 369.6 ps for 368.1 ps, driver 36.7 um away

The targets are 20 ps earlier than the lead alone, for the buffer's delay.
Two bin buffers of port registers moved (clkbin_4, +32.3 ps; clkbin_14,
+29.3 ps), and the second pass moved none. The clock slew step sized up 8
tree buffers, then split the sinks of the two buffers of lane 1's forward
stage 2 gated clock, which were already BUFx16f and drove 13 registers over
up to 110 um (150.8 ps at SS)::

   cts_post: clock slew pass 1, 8 tree nets over 80 ps at SS, 8 buffers sized up or split
   cts_post: clock slew pass 2, 3 tree nets over 80 ps at SS, 3 buffers sized up or split
   cts_post: clock slew pass 3, 2 tree nets over 80 ps at SS, 2 buffers sized up or split

The step stops after three passes, and its last pass is not read again
here; sign-off's clock slew item reads the result.

.. table:: Clock tree stage, SS, func, placement parasitics

   ===============================  ==========================  ==========================
   Item                             full3                       full5
   ===============================  ==========================  ==========================
   Setup WNS before repair          -85.4 ps, 295 endpoints     -84.2 ps, 188 endpoints
   Setup WNS after repair           -6.9 ps, 6 endpoints        -20.7 ps, 10 endpoints (397 s)
   Hold endpoints before repair     5,933 (worst -101.3 ps)     6,319 (worst -60.8 ps)
   Hold buffers inserted            2,859 (+3.3% area)          8,669 (+3.0% area)
   After legalization               -5.5 ps, 4 endpoints        -20.9 ps, TNS -58.5 ps, 7
   Cells after the stage            127,887                     127,284
   SLVT share                       13.5%                       13.4%
   Stage time                       16 min 19 s                 16 min 28 s
   ===============================  ==========================  ==========================

Hold repair took three times the buffers of run full3 for less area, so it
chose smaller delay cells; why it chose them was not analysed. The worst
setup group after the stage is the forward stage 6 theta product (lane 3,
from s5_real), the group that limited runs full1 and full3 at this stage.

3 Global Route
==============

Global routing had no overflow (712,407 um; M2 49.5%, M3 30.7%, M4 20.6% of
the adjusted capacity), as in run full3. The new hook (flow/grt_post.tcl)
then read and repaired, on global-route parasitics:

.. table:: Repair on global-route parasitics (SS, func)

   ==========================  ============  ============  =============  ==========
   Step                        Setup WNS     Setup TNS     Hold WNS       Time
   ==========================  ============  ============  =============  ==========
   before (41 slew viol.)      -63.2 ps      -9.39 ns      -6.3 ps        flow report
   design rules (36 nets,      -69.8 ps      -9.88 ns      -2.3 ps        45 s
   56 buffers; 2 slew left)
   setup (81 of 408            -52.2 ps      -4.19 ns                     about 6 min
   endpoints, 315 iterations)
   hold (461 endpoints, 444                                +9.7 ps
   buffers)
   ==========================  ============  ============  =============  ==========

The first row is the flow's own report before the hook, which reads both
corners; the others are the hook's, with sta's worst slack over both. The
design repair made the worst setup path 6.6 ps worse while it took the slew
violations from 41 to 2. The setup repair ended in its bound: the forward stage 6 theta product of
lane 3 stayed at -51.9 ps from its 20th iteration on, while the TNS fell by
half. The stage took 20 minutes.

4 Detailed Routing and Finish
=============================

Detailed routing ended with no violation after 7 of its 15 passes, in 75
minutes at up to 40.6 GB (from about 23:08 to 00:23), with 543,476 um of
wire (M2 147,015, M3 174,550, M4 128,741, M5 53,198, M6 37,140, M7 2,830 um;
nothing on M8 or M9) and 1,101,836 vias:

.. table:: Detailed routing, violations at the end of each pass

   ===========  ==========  ==========
   Iteration    full4       full5
   ===========  ==========  ==========
   0            18,018      18,897
   1            1,605       1,591
   2            755         812
   3            18          18
   4            2           3
   5            1           3
   6            1           0
   7            0           (stopped at 0)
   ===========  ==========  ==========

The whole flow to GDS took 8,142 s (136 minutes) of stage time. The flow's
final report, with both corners in one session, read setup -21.7 ps, TNS
-97.1 ps (12 endpoints), 6 hold violations (worst -2.2 ps, an input port
path) and no slew, capacitance or fanout violation, against -99.9 ps, 60
endpoints, 10 hold and 51 slew violations in run full4.

.. figure:: full5_final_routing.png

   Run full5 after routing, from the flow's final report (reports/
   final_routing.webp.png, scaled): no DRC marker.

5 Sign-Off Run
==============

``make signoff RECORD=1`` ran in a clean clone of commit e179010 with the
build folder above; every stage was kept by its stamps and only the final
stage was built (00:31 to 00:40 on 2026-12-24). The sign-off command ran
from 00:40 to 01:28 (-j 4, pending list of commit e179010, which still held
the rows of run full3) and recorded its main figures in runs/signoff.csv::

   SIGNOFF FAIL cpr_slice (not signed off): 23 passed; failed: routing, ir, electrical, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels

Routing, IR drop, electrical and record failed only on their pending rows,
under which nothing failed any more ("nothing fails under the pending row
... remove the row"). Commit 5e643c5 removed those rows, rewrote the two
that stay open and committed runs/signoff.csv. The sign-off command then ran
once more on the same final database, in a clean clone of commit 5e643c5
(-j 8, 01:28 to 02:01, ``signoff run signoff/cpr_slice.toml -D
variant=base``), and gave the verdict that the pending list now expects::

   SIGNOFF OPEN cpr_slice (not signed off): 27 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels

Its record check held all 19 recorded figures within 2%; slack and clocks
failed on the same items as in the first run.

.. table:: Sign-off checks of run full5

   ============  =========  ============================================================
   Check         Items      Result
   ============  =========  ============================================================
   routing       6 of 7     old pending row only: no short, no open, no rule violation
   drc           3 of 3     0 violations in the deck's 80 sampled windows (72,888 markers
                            in 16 rules that stock blocks break too, not judged)
   lvs           7 of 7     0 shorts, 0 of 128,265 nets open, 780 port labels
   electrical    19 of 20   old pending row only: no slew, capacitance or port buffer miss
   ir            2 of 3     old pending row only: VDD 2.34% (16.4 mV), VSS 2.12% (14.8 mV)
   slack         49 of 54   open: setup func and mbist SS; hold mbist SS, TT, FF
   clocks        21 of 24   open: clock pin slew 72.0 ps at TT on 10 pins (func, shift,
                            mbist); port skew 22.5 ps, skew 70.3 ps, latency 388 ps
   power         4 of 4     81.9 mW at TT on the workload
   record        0 of 1     old pending row only; 17 figures written
   others        pass       size, placement, structure, design, grid, equiv, crossings,
                            coverage, macros, bench, parasitics, corners, gatesim, sdc,
                            exceptions, constrained, mutants, rtl, faults, goals
   ============  =========  ============================================================

The drop met its bar in this run where run full3 missed it (2.72% and 2.47%)
at the same workload power; the cause of the change was not analysed.

6 Timing in Every Mode
======================

Sign-off timing with extracted parasitics and 5% derates, worst slack in ps:

.. table:: Worst setup and hold slack by mode and corner (sign-off)

   ======  ======  ==============================  ===============================
   Mode    Corner  Setup                           Hold
   ======  ======  ==============================  ===============================
   func    SS      -21.7 (12 endpoints, -97.1)     +9.9
   func    TT      +234.6                          +7.0
   func    FF      +282.6                          +1.9
   shift   SS      +4,671.7                        +9.9
   shift   TT      +4,752.0                        +7.0
   shift   FF      +4,797.8                        +1.9
   mbist   SS      -21.7 (12, -97.1)               -29.8 (2 endpoints, -38.5)
   mbist   TT      +234.6                          -44.7 (13, -186.8)
   mbist   FF      +282.6                          -52.8 (60, -589.9)
   ======  ======  ==============================  ===============================

What limits each mode:

- Setup in func and mbist at SS: lane 1's forward stage 6 theta product,
  from s5_real[3] to s6_product_theta[20]. The path is the turn decision's
  magnitude compare, the radix-4 Booth product of the gain and s5_real and
  the select between the error and real products, in one stage. Repair on
  global-route parasitics held it at -51.9 ps; routed wires read 30 ps
  better. The report lists the worst five of the 12 endpoints, all
  s6_product_theta bits of lanes 1 and 3 (-21.7 to -8.5 ps); the other
  seven were not read. The slot register path of run full3 is no longer
  the worst. The stage
  is for an RTL change: the turn decision a stage earlier, or the product
  over two stages.
- Hold in func and shift is met at every corner (+1.9 ps at FF), against
  -5.1 ps on 19 endpoints in run full3.
- Hold in mbist: u_mbist.gain_we and the BIST data to the forward and
  smoother gain RAMs' write ports. At FF the BIST register is clocked at
  211 ps and the RAM's write clock arrives at 285 ps (clkbin_6, clkhang_10,
  the clock mux and the two BUFx12 of the write clock's own tree), so the
  50 ps hold requirement is not met. The hook's lead of 70 ps counted the
  mux but not that tree (about 38 ps at FF); against run full3 (-485.5 ps
  at SS, 142 endpoints) the miss is a tenth. The flow still repairs hold in
  func only.

7 Power and Drop
================

The workload at TT used 81.9 mW (macros 51.6, internal 45.7, switching
12.6, leakage 1.6, clock 6.5 mW), as in run full3. The static drop at the
worst bump offset was 2.34% on VDD (16.4 mV) and 2.12% on VSS (14.8 mV),
within the 2.4% bar.

8 Own Checks
============

flow/signoff.sh ran the project's own checks on the final database after
the sign-off command (01:29 to 01:47); every one passed:

.. table:: Own checks of run full5

   ============  ==============================================================
   Check         Result
   ============  ==============================================================
   scan_shift    17 chains (609 to 610 flops on clk, 158 on pclk), 14,231 bits
                 compared over 1,420 cycles
   four_state    no judged output unknown after rst_n and presetn
   mbist         clean run fail 0, planted u_rts_ram fault fail 1, done after
                 5,128 clk edges
   shift_power   13.40 mW at TT at 100 MHz (internal 8.12, switching 3.69,
                 leakage 1.55; macros 4.53 mW), final SPEF
   layout        SLVT 15.04% (19,238 of 127,886 cells); aspect 1.601:1;
                 utilization 59.0%
   floorplan     pins, layers, 17 chains, no chain ending on a first stage
   port_clocks   clk 19.3 ps (slow), 11.5 ps (fast) from the mean of 659 port
                 registers; pclk 7.7 ps and 6.1 ps (97 registers)
   ============  ==============================================================

The script ended with "failed: signoff", since the verdict was not SIGNOFF
PASS. The workload (81.9 mW) is 6.1 times the scan shift power.

The SLVT share rose from 13.51% (run full3) to 15.04%; the setup repair on
global-route parasitics swapped the Vt of 2,161 cells.

``make views`` then wrote the hand-off views from this database (00:41 to
00:44): an abstract LEF of 249.858 x 156.06 um, a Liberty model for the slow
and for the fast corner, each in its own session (clk to sym_out_valid
504 ps slow, 294 ps fast, at the smallest load), and copies of the GDS,
netlist, SPEF and SDC. No check reads the views yet.

9 Not Done
==========

- The setup miss of the forward stage 6 product calls for an RTL change,
  which was not made in this run; the RTL stays at commit c6c6bd3.
- No ECO on the routed database (make eco) was run, so the mbist hold misses
  and the 12 setup endpoints stand as routed.
- The clock slew step of flow/cts_post.tcl stops after three passes without
  reading its last result, and split copies are placed at their sinks'
  centroid, which lengthens their input wire; lane 1's gated clock still
  has 72.0 ps at TT.
- The lead of the hung write clock mux input counts the mux, not the write
  clock's own tree below it.
- Why hold repair after the tree took 8,669 buffers (2,859 in run full3) and
  why the drop fell under its bar were not analysed.
