.. ============================================================================
.. full2.rst
.. Second pass from the clock tree to GDS and sign-off
.. ============================================================================

=====================================
Run full2: Joined Tree, Routing, GDS
=====================================

Run full2 continued the placed database of run place4 (RTL of commit
c6c6bd3) with the flow of commit 9af5f91: the ungated clk flip-flops behind
one bin buffer for each bin of a 4 by 4 grid, the tap bus registers in bins
of their own, and clusters of 30 sinks within 60 um (runs/cts_trials.rst,
trial t17). It ran ``make cts`` and ``make route`` on 8 threads in
build/cpr_slice, from 2026-12-23 07:36. The figures below are from its logs
and reports (4_1_cts.log, 5_global_route.rpt, 5_2_route.log).

1 Clock Tree
============

The tree stage built one tree from the clk pin through the 22 bin buffers
and the 118 clock gates, and the hook hung the ten macro clock pins on tree
nets 50 ps ahead of the flip-flops' median arrival of 466.7 ps::

   cts_post: flop clock arrival median 466.7 ps, macro target 416.7 ps
   cts_post: g_lane\[1\].u_bank.u_ram0.u_macro/clk on delaynet_4_clk, arrival 416.7 ps, driver 9.5 um away

The figures are given in the following table, at SS in func mode with
propagated clocks and placement parasitics, next to those of run full1.

.. table:: Clock tree stage

   ===============================  ==========================  ==========================
   Item                             full1                       full2
   ===============================  ==========================  ==========================
   Setup WNS before repair          -83.9 ps, 376 endpoints     -104.3 ps, 289 endpoints
   Setup WNS after repair           -1.6 ps, 1 endpoint         +5.0 ps (margin 5 ps met)
   Setup repair time                1,276 s                     731 s
   Hold endpoints before repair     6,910 (worst -126.8 ps)     5,919 (worst -96.2 ps)
   Hold buffers inserted            12,737 (+4.4% area)         9,203 (+3.2% area)
   Hold repair time                 not recorded                321 s
   Cells after the stage            131,403                     127,641
   SLVT share                       13.2%                       13.4%
   ===============================  ==========================  ==========================

After the stage the worst register groups are the smoother's stage 3
differences (+1.7 ps, from the sequencer's slot register) and the forward
stage 6 products (+2.4 ps), in reports/4_cts_stages.rpt. The joined tree
took 3,534 fewer hold buffers, almost all on scan paths (QN to SI).

2 Global Route
==============

Global routing had no overflow, on 18.8% of the tracks of M2 to M7 (M2 at
42.0%, M3 27.6%, M4 15.3%), with 717,987 um of wire, in 89 s. There is no
repair on global-route parasitics (flow/grt_pre.tcl, run full1). Antenna
checking found no violation. The flow's report at global route reads, at
both corners loaded in one session:

.. table:: Global route of run full2

   ============================  ================================
   Item                          full2
   ============================  ================================
   Setup WNS, TNS                -101.6 ps, -12.20 ns, 460 endpoints
   Hold WNS, TNS                 -3.7 ps, -0.005 ns, 2 endpoints
   Cells, area, utilization      132,962; 21,958 um2; 59%
   Slew violations               362 (worst -3,285 ps)
   ============================  ================================

The worst setup path runs from the forward stage 5 error register of lane 1
to its stage 6 theta product (g_lane[1].u_fwd.s5_error[1] to
s6_product_theta[14]): 450 ps of logic after a launch clock of 491 ps, the
register behind the stage 5 clock gate. The worst hold miss is on the
smoother's gain RAM read address (-3.7 ps).

The slew report shows a fault of the flow, not of the wires. The flow holds
test_mode and test_mbist_en at 0 by case analysis, and design repair leaves
a net under case analysis alone, so the two ports drive the 118 clock gates'
SE pins and the BIST selects across the die unbuffered: 119 of the 362
violations are SE pins at up to 3.6 ns, against a limit of 320 ps, and most
of the rest are on the same nets' other loads. A scratch trial on the tree
database of this run (section 4) removes them.

3 Detailed Routing
==================

Detailed routing started at 08:37 on 8 threads, at up to 38 GB.

.. table:: Detailed routing of run full2

   ===========  ==================  ==========================
   Iteration    Violations at end   Time or log reading
   ===========  ==================  ==========================
   0            14,275              62 min
   1            1,642
   2            965
   3            217
   4            181
   41           88                  13:29
   51           120 to 133          14:26
   ===========  ==================  ==========================

The router was still in its passes with over 100 violations when the
working session ended, which stopped the run: detailed routing at this size
takes over five hours on 8 threads and stalls near 100 violations. No routed
database, GDS or final report was written, and the build folder of the run
was not kept. Run full3 offers global routing less of M2 and M3 and bounds
the number of passes (runs/full3.rst).

4 Trials for the Next Run
=========================

Each trial ran in a scratch session on a copy of the tree database of this
run (4_cts.odb), with both corners loaded, placement parasitics and
func.sdc; flow/check_port_clocks.tcl then read the result.

Port registers. flow/check_port_clocks.tcl on the tree database fails on
clk at SS::

   FAIL  clk slow: 659 port registers, mean insertion 446.1 ps, largest deviation 54.1 ps (at most 30 ps)
             +54.1 ps    500.3 ps  u_tap.out_data[41]$_DFF_P_
   PASS  clk fast: 659 port registers, mean insertion 257.4 ps, largest deviation 25.4 ps (at most 30 ps)

The tree builder balances the bin buffers as sinks, so a bin with a deep
tree below it ends late: the tap bus bin clkbin_3 (74 registers) arrived
55 ps after the port registers' mean, and two small bins 26 and 48 ps
before it. Hanging each bin buffer whose port registers lie more than
10 ps off the mean on the tree net that makes up the difference (three
buffers moved) gave::

   PASS  clk slow: 659 port registers, mean insertion 446.0 ps, largest deviation 25.6 ps (at most 30 ps)
   PASS  clk fast: 659 port registers, mean insertion 256.9 ps, largest deviation 13.9 ps (at most 30 ps)

This was before timing repair; the repair that follows in the flow has not
been run on it.

Test nets. Lifting the case analysis of test_mode and test_mbist_en for
one repair_design (82 s) inserted 23 buffers in 4 nets and took the slew,
capacitance and fanout violations of the tree database from 266 to 2 (both
-1.7 ps, on ordinary nets).

ECO on the routed database. A script for it (repair with extracted
parasitics, legalization of new and resized cells only, incremental global
route, detailed route) was run on the flow's small gcd design of the
platform, since no routed database of cpr_slice existed yet:

- Repair by rebuffering asked the global router for routes it holds only as
  guides (RSZ-0074, and a crash in getPinGridPositions); setup is repaired
  by sizing only.
- Extraction in the same session as detailed routing broke the router:
  after one pass it stopped with DRT-0206 on nets that were not touched,
  also with no repair at all. With extraction in a session of its own,
  17 hold buffers routed clean in four passes.
- With the guides of untouched nets removed, so that only the 34 changed
  nets were routed, the router did not converge (82 violations after 44
  passes). With every guide kept it routes every net again, which on
  cpr_slice costs a whole detailed route.

5 Not Checked
=============

Hold was read with both corners loaded in one session, which sign-off does
not do. The trials of section 4 were not followed by timing repair.
