.. ============================================================================
.. full3.rst
.. Third pass, from the RTL to GDS and sign-off
.. ============================================================================

=====================================================
Run full3: Whole Flow to GDS and the Sign-Off Run
=====================================================

Run full3 is the first run to reach GDS and a sign-off verdict. It started
from an empty build folder on a new checkout, with the RTL of commit c6c6bd3
(frozen) and the flow of commit 9ce39e9, on 8 threads: ``make place`` at
15:18 on 2026-12-23 (synthesis, floorplan and placement, whose inputs are the
same in commits a755406 and 9ce39e9), then ``make signoff`` at 15:34 on
commit e02b1d4, which built the clock tree, routing and the final stage and
ran flow/signoff.sh. The bound on detailed routing (commit 9ce39e9) was
committed while the tree stage ran and before routing started, so every
stage ran with the inputs of commit 9ce39e9. The figures below are from that run's logs and reports
(build/cpr_slice, build/signoff/cpr_slice, build/own_checks) unless a section
names another run.

Three changes over run full2 went into the flow, each from a reading of run
full2 (runs/full2.rst, section 4):

- The clock tree hook hangs each bin buffer whose port registers lie more
  than 10 ps off their mean on the upper tree net that makes up the
  difference (flow/cts_post.tcl).
- The same hook lifts the case analysis of test_mode and test_mbist_en for
  one design repair, so that the two ports no longer drive the 118 clock
  gates unbuffered.
- Global routing gets layer adjustments of 0.50 on M2, 0.35 on M3 and 0.15
  on M4 to M7 (flow/grt_pre.tcl), and detailed routing is bounded to 15
  passes (flow/config.mk).

1 Synthesis and Placement
=========================

Synthesis gave 113,720 cells, as in run place4, in 97 s. Placement with
the scan chains stitched and the setup repair hook ended with setup met at
SS in func mode with ideal clocks (WNS 0.0 ps, no failing endpoint), 116,254
cells and an SLVT share of 13.8% (reports/3_place_stages.rpt). Synthesis to
placement took 15 minutes.

2 Clock Tree
============

The tree builder made one tree from the clk pin through the 22 bin buffers
and the 118 clock gates in 26 s. The hook hung the ten macro clock pins 50 ps
ahead of the flip-flops' median arrival (467.9 ps), then moved the bin
buffers of the port registers in two passes::

   cts_post: pass 1, 586 clk port registers below bin buffers, mean arrival 472.8 ps
   cts_post: clkbin_1 (154 port registers, -16.9 ps) on delaynet_24_clk, driver arrival 371.6 ps for 357.8 ps
   cts_post: clkbin_19 (19 port registers, -16.4 ps) on delaynet_50_clk, driver arrival 349.5 ps for 359.9 ps
   cts_post: clkbin_17 (16 port registers, -17.2 ps) on delaynet_60_clk, driver arrival 384.7 ps for 369.2 ps
   cts_post: pass 2, 586 clk port registers below bin buffers, mean arrival 484.8 ps
   cts_post: clkbin_3 (69 port registers, -10.4 ps) on delaynet_26_clk, driver arrival 375.1 ps for 378.7 ps
   cts_post: clkbin_1 (154 port registers, +10.9 ps) on delaynet_26_clk, driver arrival 375.1 ps for 365.9 ps
   cts_post: clkbin_6 (26 port registers, -15.5 ps) on delaynet_26_clk, driver arrival 375.1 ps for 377.7 ps
   cts_post: clkbin_19 (19 port registers, -16.8 ps) on delaynet_47_clk, driver arrival 380.4 ps for 371.0 ps

The second pass moved clkbin_1 back by about the first pass's step: moving
four bins shifted the mean itself by 12 ps, so the passes do not converge to
a fixed point. The result still meets the bar. flow/check_port_clocks.tcl on
the tree database (placement parasitics, func.sdc)::

   PASS  clk slow: 659 port registers, mean insertion 459.6 ps, largest deviation 24.7 ps (at most 30 ps)
   PASS  clk fast: 659 port registers, mean insertion 267.6 ps, largest deviation 13.9 ps (at most 30 ps)
   PASS  pclk slow: 97 port registers, mean insertion 251.3 ps, largest deviation 20.5 ps (at most 30 ps)
   PASS  pclk fast: 97 port registers, mean insertion 142.7 ps, largest deviation 15.3 ps (at most 30 ps)

With the case analysis lifted, design repair found 9 slew and 1
capacitance violations and inserted 33 buffers in 9 nets (34 s).

.. table:: Clock tree stage, SS, func, placement parasitics

   ===============================  ==========================  ==========================
   Item                             full2                       full3
   ===============================  ==========================  ==========================
   Setup WNS before repair          -104.3 ps, 289 endpoints    -85.4 ps, 295 endpoints
   Setup WNS after repair           +5.0 ps                     -6.9 ps, 6 endpoints (458 s)
   Hold endpoints before repair     5,919 (worst -96.2 ps)      5,933 (worst -101.3 ps)
   Hold buffers inserted            9,203 (+3.2% area)          2,859 (+3.3% area)
   After legalization               not recorded                -5.5 ps, TNS -10.3 ps, 4 endpoints
   Cells after the stage            127,641                     127,887
   SLVT share                       13.4%                       13.5%
   Stage time                       not recorded                16 min 19 s
   ===============================  ==========================  ==========================

Hold repair used 2,859 buffers against 9,203 in run full2 for the same area,
so it chose larger delay cells. The worst register group after the stage is
the forward stage 6 theta product (-5.5 ps, from s5_real of lane 1).

3 Global Route
==============

Global routing had no overflow, with 712,055 um of wire, in 47 s after 283 s
of pin access. The adjustments moved demand off M2:

.. table:: Global route, usage of each layer's capacity after adjustment

   =====  ================  ================
   Layer  full2 (0.25)      full3
   =====  ================  ================
   M2     42.0%             49.3% (0.50)
   M3     27.6%             31.2% (0.35)
   M4     15.3%             20.5% (0.15)
   M5     not recorded      9.6% (0.15)
   M6     not recorded      8.8% (0.15)
   M7     not recorded      0.6% (0.15)
   =====  ================  ================

M2 carried 277,037 units of demand on 561,956 of capacity. The flow's
report at global route (both corners in one session, global-route
parasitics, no repair) reads setup -74.9 ps, TNS -10.51 ns, 452 violating
endpoints; 28 hold violations; no slew, capacitance or fanout violation,
against 362 slew violations in run full2. The worst setup path runs from
g_lane[1].u_fwd.s5_error[0] to s6_product_theta[22]: a launch clock of
503 ps behind the stage 5 clock gate and its own tree, then a buffer that
drives 39 loads of the product's partial terms (42.6 ps of wire to the
farthest). The worst hold miss is -6.1 ps from s4_i to s5_i of lane 1's
smoother.

.. figure:: full3_grt_layout.png

   Run full3 at global route: forward filters blue, smoothers orange, bank
   logic green, macros grey (make pictures).

.. figure:: full3_grt_congestion.png

   Run full3 at global route, RUDY estimate: peak 112%, 137 of 119,574
   tiles over 100%, 9 of them outside the macros.

4 Detailed Routing and Finish
=============================

Detailed routing took 76 minutes on 8 threads at up to 40 GB, against over
five hours without an end for run full2. It stopped at the bound of 15
passes with 132 violations:

.. table:: Detailed routing of run full3

   ===========  ==================
   Iteration    Violations at end
   ===========  ==================
   0            18,238
   1            1,743
   2            950
   3            184
   4            164
   5            155
   9            147
   14           135
   15           132
   ===========  ==================

Every one of the 132 lies on one of two vertical lines: x = 94.2 um, the
pin edges of bank 0 of lanes 0 (22) and 2 (20), and x = 180.8 um, the pin
edge of the smoother gain RAM (90). There an M5 VDD and VSS pair of the
grid stood within 0.4 um of the pins, or straddled the edge, and the
router's M4 pin wires met the grid's M4 to M5 vias (60 shorts, 42 spacing,
26 end-of-line, 4 cut spacing; reports/5_route_drc.rpt). The flow's grid
offset was moved after this run so that no pair stands within 3.3 um of the
pin side of any macro edge (flow/pdn.tcl, commit b2b2e3d), and run full4
then routed with no violation after 8 passes (runs/full4.rst).

Fill, the final report and GDS took 5.5 minutes. The whole flow from an
empty build folder took 121 minutes (logs' elapsed times, 7,250 s).

.. figure:: full3_final_routing.png

   Run full3 after routing, from the flow's final report (reports/
   final_routing.webp.png, scaled): the router's DRC markers are the white
   crosses at the two pin edges.

5 Sign-Off Run
==============

flow/signoff.sh ran ``signoff run signoff/cpr_slice.toml`` on the final
database (-j 4, 47 minutes, build/signoff/cpr_slice/report.json), then the
project's own checks. The verdict was::

   SIGNOFF FAIL cpr_slice (not signed off): 11 passed; failed: gatesim, equiv, rtl, structure,
   placement, macros, grid, antenna, power, corners, parasitics; open: crossings, routing, ir, drc,
   lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels

Each of the eleven failed checks failed on one item only: its pending row,
written for run full1, under which nothing failed any more. The rows were
removed in commit f2d22d0. The crossings check was open on 33 crossings that
the configuration did not list; commit f2d22d0 lists the status and control
synchronizers and the two reset synchronizers, and ``signoff run --only
crossings`` on the same netlist then passed every item but the old row
(112 s). With the pending list of commit f2d22d0 the whole run would read
OPEN; it was not run again, so that is not a verdict of this run. The
checks that stay open, with their figures, are the rows of signoff/pending.

.. table:: Checks of the sign-off run of run full3

   ============  =========  ===========================================================
   Check         Items      Result
   ============  =========  ===========================================================
   lock          2 of 2     pass
   design        14 of 14   pass
   bench         16 of 16   pass
   coverage      3 of 3     pass: 100% of lines, 99.9% of branches
   mutants       2 of 2     pass: 100% in all, 90% in control
   gatesim       24 of 25   old pending row only
   size          2 of 2     pass: 113,710 cells synthesized
   equiv         6 of 7     old pending row only
   rtl           7 of 8     old pending row only; 844 of 31,392 compare points rest on
                            20,000 random cycles (the forward filters' theta registers
                            among them), not a full proof
   structure     7 of 8     old pending row only
   crossings     2 of 4     33 unlisted crossings in func and mbist (listed since)
   placement     4 of 5     old pending row only
   macros        11 of 12   old pending row only
   grid          7 of 8     old pending row only
   routing       4 of 13    132 router violations and 58 shorts (section 4)
   antenna       0 of 1     old pending row only (the kit has no antenna rules)
   power         4 of 5     old pending row only; 81.9 mW
   ir            0 of 2     VDD 2.72%, VSS 2.47% (at most 2.4%)
   drc           3 of 7     48 markers in 4 rules, at the SRAM pin edges
   lvs           6 of 7     2 shorts, VDD and VSS to SRAM pin nets
   corners       14 of 15   old pending row only
   parasitics    3 of 4     old pending row only
   slack         47 of 54   section 6
   clocks        21 of 24   clock pin slew 69.4 ps at TT (at most 60) on 29 pins
   electrical    9 of 19    49 to 50 pins over 320 ps; 10 scan ports without buffer
   sdc           30 of 30   pass
   constrained   26 of 26   pass
   exceptions    3 of 3     pass
   faults        12 of 12   pass
   record        0 of 1     runs/signoff.csv not written
   ============  =========  ===========================================================

The DRC deck ran on 80 of the die's 400 windows, as the command chooses, so
the 48 markers are a sample; the router's own count over the whole die is
132. The macros are black boxes in both DRC and LVS, and the kit has no LVS
deck: LVS traced the GDS's metal to the cells' pins without extracting
devices.

6 Timing in Every Mode
======================

The sign-off run timed each mode at SS, TT and FF with parasitics extracted
from the routed layout, 5% derates and the specification's uncertainty. The
figures are the worst of register and port paths, in ps; a miss gives the
number of endpoints and their total.

.. table:: Slack of run full3 by mode and corner, ps

   =====  ======  ==========================  ==========================
   Mode   Corner  Setup                       Hold
   =====  ======  ==========================  ==========================
   func   SS      -93.8 (59, -1,993)          +3.2
   func   TT      +152.9                      +2.2
   func   FF      +265.8                      -5.1 (19, -63.9)
   shift  SS      +4,730                      +3.2
   shift  TT      +4,781                      +2.2
   shift  FF      +4,810                      -5.1 (19, -63.9)
   mbist  SS      -93.8 (59, -1,993)          -485.5 (142, -52,560)
   mbist  TT      +152.9                      -383.5 (142, -42,810)
   mbist  FF      +265.8                      -326.0 (161, -37,340)
   =====  ======  ==========================  ==========================

What limits each mode:

- Setup in func and mbist at SS: the sequencer's slot register
  u_seq.s2_slot[9] (lane 3's copy, bit 0) drives lane 3's smoother stage 3
  (s3_d_omega, s3_d_theta) through a BUFx10 with 107 loads and a BUFx3 with
  28. (An earlier version of this record said every lane's; the synthesized
  netlist of run full5 keeps one copy a lane, and the fanout cone of each
  copy reaches 33 registers of its own lane only.) The
  BUFx3 sees 417 ps of slew at its input and takes 226 ps, and 14 levels of
  logic follow; the path misses by 93.8 ps. Repair after the tree saw these
  nets on placement estimates; the flow has no repair on routed wires
  (flow/grt_pre.tcl). The worst of the 49 slew violations is that BUFx3's
  input. The register is already split per lane, so a repair of design
  rules and setup on global-route parasitics is what would take the loads
  off the two buffers.
- Hold in func and shift at FF: 19 endpoints, worst lane 1's smoother s4_i
  to s5_i (-5.1 ps). Hold was repaired after the tree with a 10 ps margin on
  placement parasitics, which the routed wires did not keep on these 19. This is for the ECO on the routed database (make eco), which
  was not run.
- Shift setup has over 4.7 ns at the 10 ns shift clock; shift hold is func's.
- Hold in mbist: the worst path runs from the BIST address register
  u_mbist.addr[1], clocked at 367 ps, to the forward gain RAM's write port,
  whose write clock arrives at 911 ps. In mbist mode the
  write clock mux selects clk, and the tree builder balanced that branch with
  a chain of 18 delay buffers (delaybuf_5 to delaybuf_22) ahead of the mux.
  The flow times and repairs func only, so nothing repaired it. The branch
  needs a tree of its own, or the BIST registers a clock from the same point.

Port registers in the sign-off run: the clocks check passed its port items,
with a port skew figure of 46.5 ps and a clock latency of 399 ps at SS. flow/check_port_clocks.tcl
on the final database with its SPEF: clk 25.7 ps (SS) and 18.9 ps (FF),
pclk 18.6 and 11.9 ps, all within 30 ps.

7 Power and Drop
================

.. table:: Power of run full3

   ==================================  =============================================
   Item                                Figure
   ==================================  =============================================
   Workload, sign-off power            81.9 mW at TT, test=workload, func, 6,713 ns:
                                       macros 51.6, internal 45.8, switching 12.6,
                                       leakage 1.6, clock network 6.4
   Static drop at that power           VDD 2.72% (19.0 mV) at the smoother gain RAM,
                                       VSS 2.47% (17.3 mV) at the forward gain RAM,
                                       fed at the bumps of flow/power_sources.toml
   Scan shift at 100 MHz, own check    13.30 mW at TT (internal 8.10, switching 3.65,
                                       leakage 1.54), macros 4.53 mW by Liberty,
                                       300 shift cycles after 620 to fill, from
                                       6_final.spef, 100% of pins annotated
   ==================================  =============================================

The workload is the larger load, 6.2 times the scan shift, so the grid is
sized by the workload; the macros' share (51.6 mW) is what their Liberty
views state. The drop misses the 2.4% bar at the two gain RAMs on the north
edge; the cause was not analysed in this run.

8 Own Checks
============

Every own check of flow/signoff.sh passed on the final database:

.. table:: Own checks on the final database of run full3

   ==============  ================================================================
   Check           Result
   ==============  ================================================================
   scan_shift      17 chains (16 on clk, 1 on pclk), 609 to 610 and 158 flops,
                   14,231 bits compared over 1,420 cycles (242 s)
   four_state      no judged output unknown after rst_n (16 clk) and presetn (4 pclk)
   mbist           clean run fail 0, planted fault in u_rts_ram fail 1, done at
                   5,128 clk edges
   shift_power     13.30 mW at TT (section 7)
   layout          SLVT 13.51% (17,283 of 127,887 cells); die 249.858 x 156.060 um,
                   38,992.8 um2, aspect 1.601:1; core utilization 59.0%
   floorplan       pins, layers, 17 chains, no chain ends on a synchronizer
   port_clocks     section 6
   ==============  ================================================================

9 Not Done
==========

- No ECO on the routed database: the hold misses of func (19 endpoints) are
  what it is for, but its detailed route costs a whole route, and the run's
  DRC violations called for a new route first.
- The sign-off run was not repeated with the new pending list, and
  runs/signoff.csv was not recorded.
- The RTL change that the setup path calls for (the slot register per lane)
  was not made: the RTL stays frozen at commit c6c6bd3 until a run shows
  that the flow's own repair on routed wires cannot close it.
