.. ============================================================================
.. full7.rst
.. Seventh pass: frozen outline, synchronizers kept together, clock slew
.. read on global routes
.. ============================================================================

============================================================================
Run full7: Frozen Outline, Synchronizers Kept Together, Clock Slew on Routes
============================================================================

Run full7 took cpr_slice from the RTL of commit 6f1fa8a (unchanged since run
full6) to GDS and a sign-off run with the flow of commit 98fc8a5, on 8
threads, in the checkout's build folder on 2026-12-24. Synthesis was kept
from run full6 by its stamp; every later stage was built again. Each change
answers a miss of run full6's sign-off:

- The outline followed run full6's synthesis (249.264 x 155.790 um) instead
  of the outline frozen at RTL freeze: flow/config.mk now pins the die at
  249.858 x 156.060 um and the core at 2.16 um inside it (commit 4babbd0).
- The own floorplan check failed on u_mbist.u_sync_enable, whose two stages
  hung on different clock bins and had two hold buffers between them:
  each synchronizer's second stage now takes its first stage's clock bin,
  and the nets between the stages are dont-touch, so hold repair puts no
  buffer there (flow/cts_pre.tcl; 35 synchronizers, 70 nets).
- VDD drop 2.43% at a bin buffer and a hang buffer 0.5 um from a macro
  edge, fed along 3.6 um of M2 rail from one strap: clock tree cells within
  2.7 um (half the M5 strap pitch) of a macro's side edge move away from it
  (flow/cts_post.tcl; 137 cells moved).
- Clock pin slew 65.5 ps at TT on a leaf net that the clock tree hook read
  far lower on placement estimates: the clock slew step (now in
  flow/clock_tree.tcl) runs again in the global route hook on global-route
  parasitics, to 42 ps at SS. The limit comes from a probe on run full6's
  clock tree database: over 953 register leaf nets, sign-off TT slew was a
  median 0.70 times the global-route SS slew, and 1.35 times on the one
  net that failed (65.5 ps TT against 48.4 ps).
- Setup -9.6 ps at SS and hold -5.7 ps at FF after routing: the global
  route hook repairs setup in up to eight passes on two fifths of the
  violating endpoints, and hold to a 15 ps margin (10 ps before).

Stage times, from the logs of the build folder: floorplan and placement to
08:43, clock tree 08:43 to 09:01 (18 min 14 s), global route 10:37 to 11:41
(64 min, of which 57 min in the hook), detailed route to 13:04 (82 min 54
s), GDS 13:10. A first route stage after the clock tree stopped in the
hook's setup repair with EST-0104 (inconsistent parasitics state) after the
clock slew step's edits; a probe reproduced it, and only a placement
estimate followed by a global-route estimate before the repair let it run
(flow/grt_post.tcl, with the reason). Its cause in OpenROAD was not found.

1 Floorplan and Placement
=========================

Die 249.858 x 156.060 um (38,993 um2, 1.601:1), core 245.538 x 151.740 um
(37,258 um2); 52.8% utilization at floorplan (CI's check) and 59.4% at the
end (own layout check). Synthesis: 112,139 cells (run full6's netlist, same
RTL).

2 Clock Tree
============

The hook reached these arrivals (SS, placement parasitics)::

   cts_pre: 35 synchronizers, 70 nets between their stages kept from repair
   cts_post: flop clock arrival median 491.2 ps, macro target 441.2 ps
   cts_post: u_gain.u_write_clock_mux.u_mux drives 2 clock pins through 87.3 ps of tree; earliest of 57 BIST registers 420.5 ps; lead 228.0 ps
   cts_post: u_gain.u_write_clock_mux.u_mux/B1 clock arrival 315.6 ps for 263.2 ps

The ten macro clock pins reached 489.9 to 513.5 ps against a target of
441.2 ps (48.7 to 72.3 ps late; run full6: 45.3 to 83.8 ps), and the write
clock mux input 52.4 ps late. 83 leaf clock buffers moved to the centroid
of their sinks, 137 clock tree cells moved off macro side edges, and the
slew step on placement estimates (50 ps at SS) ran its passes with 31, 17,
9, 8, 7 and 8 nets over. Setup repair took 415 violating endpoints from
-70.2 ps to +5.0 ps (703 cells resized, 106 buffers); hold repair found
5,844 endpoints and inserted 9,625 hold buffers (+3.3% area). After
legalization: WNS 0.0 ps, 0 failing endpoints at SS, SLVT 9.8%.

3 Global Route
==============

Global routing had no overflow (702,160 um; M2 48.5%, M3 30.6%, M4 19.7% of
the capacity). The hook read and repaired on global-route parasitics:

.. table:: Global route hook (SS, func)

   ===================================  ============  ============  ==========
   Step                                 Setup WNS     Setup TNS     Hold WNS
   ===================================  ============  ============  ==========
   design rules (8 slew violations)     -65.6 ps      -14.82 ns     -3.9 ps
   clock slew to 42 ps: 79, 40, 18, 14
   nets over in four passes; 10 left
   setup (689 endpoints, 378 buffers,   -25.8 ps      -0.84 ns
   3,172 cells resized, 2,869 of them
   to a faster Vt)
   hold to 15 ps (3,473 endpoints,                                  +9.7 ps
   3,371 buffers)
   ===================================  ============  ============  ==========

The ten tree nets still over 42 ps at SS drive no register directly::

   grt_post: still over: g_lane\[1\].u_fwd.u_gate_s3.u_icg (ICGx5_ASAP7_75t_L), 104.2 ps
   grt_post: still over: g_lane\[1\].u_fwd.u_gate_s2.u_icg (ICGx5_ASAP7_75t_L), 130.1 ps
   grt_post: still over: g_lane\[0\].u_rts.u_gate_s8.u_icg (ICGx3_ASAP7_75t_L), 42.3 ps
   grt_post: still over: g_lane\[0\].u_rts.u_gate_s6.u_icg (ICGx3_ASAP7_75t_L), 63.3 ps
   grt_post: still over: g_lane\[0\].u_rts.u_gate_s3.u_icg (ICGx4_ASAP7_75t_L), 72.2 ps
   grt_post: still over: clkhang_9 (BUFx16f_ASAP7_75t_L), 81.4 ps
   grt_post: still over: clkhang_2 (BUFx16f_ASAP7_75t_L), 42.7 ps
   grt_post: still over: clkbuf_0_g_lane\[2\].u_fwd.clk_s4 (BUFx16f_ASAP7_75t_L), 42.7 ps
   grt_post: still over: clkhang_8 (BUFx16f_ASAP7_75t_L), 80.4 ps
   grt_post: still over: clkhang_1 (BUFx16f_ASAP7_75t_L), 47.4 ps

The hook took 3,398 s (820 s in run full6): eight setup passes on more
endpoints and more than six times as many hold buffers.

4 Detailed Routing and Finish
=============================

Detailed routing ended with no violation after 7 passes, in 83 minutes at
up to 40.0 GB, with 539,650 um of wire (M2 144,778, M3 175,713, M4
124,601, M5 52,087, M6 39,645, M7 2,826 um; nothing on M8 or M9) and
1,102,623 vias:

.. table:: Detailed routing, violations at the end of each pass

   ===========  ==========  ==========
   Iteration    full6       full7
   ===========  ==========  ==========
   0            18,939      19,012
   1            1,687       1,684
   2            781         730
   3            11          17
   4            4           1
   5            4           1
   6            6           0
   7            6
   8            0
   ===========  ==========  ==========

.. figure:: full7_final_routing.png

   Run full7 after routing, from the flow's final report (reports/
   final_routing.webp.png, scaled to 1,000 pixels wide): no DRC marker.

5 Sign-Off Runs
===============

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of commit 98fc8a5
whose build folder was a link to the one above (14:24 to 15:20; every
stage kept by its stamps, the final report written again). The pending
list still held run full6's rows::

   SIGNOFF FAIL cpr_slice (not signed off): 25 passed; failed: slack, clocks, ir, record; not applicable: lock, frozen, antenna, rebuilt, levels

slack, clocks and ir each failed only on their pending row: every measured
item of the three passed, and the command requires a row to be removed
when nothing fails under it. record failed on setup_slack_ns (+0.014335 ns
against run full6's -0.009599 ns). The project's own checks all passed.

The four rows were then removed from the pending list, and ``make signoff
RECORD=1 SIGNOFF_JOBS=8`` ran in the checkout on the same build folder: the
flow rewrote the final report and GDS from the kept routed database (15:40
to 15:47), and the sign-off command ran from 15:47 to 16:22 with an empty
pending list and wrote its 17 main figures to runs/signoff.csv::

   SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals the first run's (setup_slack_ns 0.014335, hold_slack_ns
0.00351, power_mw 82.4587, wire_length_um 539650). The lock check compared
the project's limits with the locked copy and passed.

The release run (``signoff run signoff/cpr_slice.toml -D variant=base
--release --out build/signoff/release -j 8``, commit 7f8a9e3, 17:04 to
17:39) read the same database, with nothing pending::

   SIGNOFF PASS cpr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check passed all 19 of its items against the 17 figures of
runs/signoff.csv. frozen, which
compares a fix or an ECO with its start database, is not applicable: no
ECO was run and the configuration names no start database.

.. table:: Sign-off checks of run full7 (first run, 14:24; in the second run slack, clocks and ir pass every item)

   ============  =========  ============================================================
   Check         Items      Result
   ============  =========  ============================================================
   slack         54 of 55   every timing item passes; fails on its pending row
   clocks        24 of 25   every clock item passes; fails on its pending row
   ir            2 of 3     VDD 2.36% (16.5 mV), VSS 2.13%; fails on its pending row
   routing       6 of 6     0 shorts, 0 opens
   lvs           7 of 7     0 shorts, 0 opens (metal traced to pins; the kit has no
                            LVS deck)
   drc           3 of 3     passes in the deck's 80 sampled windows
   electrical    19 of 19   0 slew and 0 capacitance violations
   power         4 of 4     82.5 mW at TT on the workload
   record        18 of 19   setup_slack_ns outside 2% of run full6's record
   others        pass       design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                            structure, crossings, placement, macros, grid, corners,
                            parasitics, sdc, constrained, exceptions, goals, faults
   ============  =========  ============================================================

6 Timing in Every Mode
======================

Sign-off timing with extracted parasitics and 5% derates, worst slack in ps:

.. table:: Worst setup and hold slack by mode and corner (sign-off)

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      +14.3       +4.7
   func    TT      +252.7      +5.6
   func    FF      +298.0      +3.5
   shift   SS      +4,689.7    +4.7
   shift   TT      +4,767.9    +5.6
   shift   FF      +4,813.2    +3.5
   mbist   SS      +14.3       +4.7
   mbist   TT      +252.7      +5.6
   mbist   FF      +298.0      +3.5
   ======  ======  ==========  ==========

The worst setup path in func and mbist runs from u_seq.s1_slot[9] to lane
3's forward s2_sine[6]; the worst hold path in every mode from
test_scan_in[8] to lane 1's forward s6_product_theta[6] scan input. Lane 1's
forward stages, which read -49.0 ps on global routes in run full6, no
longer limit setup.

7 Clocks, Power and Drop
========================

Clock pin slew at TT is at most 36.2 ps (limit 60; run full6 65.5 ps),
clock skew 79.5 ps, and the port registers stand within 28.5 ps of their
mean at SS in the sign-off's port skew (33.9 ps in run full6). The workload
at TT used 82.5 mW (clock 7.0 mW). The static drop is 2.36% on VDD (16.5
mV, worst at the smoother gain RAM u_rts_ram) and 2.13% on VSS, against
2.43% and 2.21% in run full6 on the same grid: with the clock cells off the
macro edges the worst VDD point moved from a bin buffer to the macro.

8 Own Checks
============

.. table:: Own checks of run full7 (flow/signoff.sh, after each sign-off run, with equal figures)

   ============  =========  ====================================================
   Check         Result     Figures
   ============  =========  ====================================================
   scan_shift    pass       17 chains (622 to 623 flops on clk, 158 on pclk),
                            14,461 bits compared over 1,446 cycles
   four_state    pass       no judged output unknown after rst_n and presetn
   mbist         pass       clean run fail 0, planted u_rts_ram fault fail 1,
                            done after 5,128 clk edges
   shift_power   pass       13.60 mW at TT at 100 MHz (internal 8.29, switching
                            3.74, leakage 1.52; macros 4.53 mW), final SPEF;
                            the workload (82.5 mW) is 6.1 times larger
   layout        pass       SLVT 11.63% (15,016 of 129,162 cells); aspect
                            1.601:1; utilization 59.4%
   floorplan     pass       35 of 35 synchronizer first stages followed by their
                            own second stage
   port_clocks   pass       clk 22.1 ps (slow), 11.1 ps (fast) from the mean of
                            659 port registers; pclk 10.7 ps and 5.2 ps (97);
                            at most 30 ps
   ============  =========  ====================================================

9 Not Done
==========

- No ECO on the routed database (make eco) was run; none was needed for the
  limits.
- The hung macro clock pins come 49 to 72 ps later than their target; hold
  repair covers their inputs, and the hook prints this without correcting
  it.
- Ten clock tree nets stay over 42 ps at SS on global routes (clock gates
  and hang buffers, none driving a register).
- The global route hook takes 57 minutes; the flow to GDS about four hours
  of stage time on 8 threads.
- The cause of EST-0104 after the clock slew step's edits was not found;
  the flow works round it with a second parasitics estimate.
- The hand-off views were written (make views, 15:47 to 15:50 and again
  with its new check from 17:00 to 17:03, one session for each corner), and
  flow/check_views.py passed on them (754 of
  754 clock-to-output and clock tree tables faster in the fast model, 0.565
  to 0.620 times the slow at the smallest load; LEF 249.858 x 156.060 um
  with 778 signal pins). Both models carry VDD and VSS as input pins without
  timing, not as pg_pin groups.
