.. ============================================================================
.. full10.rst
.. Tenth pass: GROUP_ERRORS read at any rate, laid out again
.. ============================================================================

=====================================================
Run full10: Layout of the GROUP_ERRORS Read
=====================================================

Run full10 laid out the RTL of commit d6c4915, which reads GROUP_ERRORS one
pclk cycle after it is synchronized and masks it while a flag of the clk
reset's clear crosses (specification, section 1.3). The change reaches the
netlist, so the whole flow ran again from synthesis.

A fresh clone of commit d6c4915, whose build folder was a link to an empty
folder, ran ``make flow NUM_CORES=8`` on 2026-12-25 from 16:39. Its first
global route was stopped at 17:58 (section 2), flow/grt_post.tcl was changed
(commit 3be72c2), and the flow ran again from the global route at 17:59,
keeping synthesis, floorplan, placement and the clock tree.

1 Defect and Mend
=================

Release 1.1 took the synchronized Gray count of GROUP_ERRORS only when two
successive pclk samples agreed, to keep out a code mixed by the clk reset's
clear. While groups were dropped once a pclk cycle or faster, no two samples
agreed, and every read returned the count from before the errors began. The
mend and its tests are listed in the following table.

.. table:: Defect of release 1.1 and its mend

   ====================================  ====================================  ========================================
   Defect                                Mend                                  Test and planted fault
   ====================================  ====================================  ========================================
   GROUP_ERRORS stops following the      cpr_seq raises errors_clearing with   bench, test=group_errors_rate (in
   count while groups are dropped once   the clear and holds it for 15 clk     test=resets): 954 of 1,187 reads
   a pclk cycle or faster                cycles after the reset; cpr_regs      outside the bound on 72e6622's RTL,
                                         reads the count one pclk cycle after  none on d6c4915. Fault C4 puts the
                                         it is synchronized, and 0 while the   release 1.1 rule back. The crossing
                                         synchronized flag is high             proof covers the new read (fault C3)
   ====================================  ====================================  ========================================

The read latency is that of release 1.1, one pclk cycle more than the other
status fields. The flag adds a synchronizer, 37 in all.

2 Stages
========

The stage times are given in the following table, from the logs of the build
folder (8 threads).

.. table:: Stage times, run full10

   ==========================  ==============  ==========
   Stage                       End             Elapsed
   ==========================  ==============  ==========
   synthesis                   16:42           2 min 13 s
   floorplan                   16:44           1 min 44 s
   placement                   16:56           12 min 5 s
   clock tree                  17:13           16 min 56 s
   global route, first         stopped 17:58   45 min
   global route                18:55           56 min 19 s
   detailed route              20:12           76 min 39 s
   finish and report           20:18           6 min
   ECO (make eco-vt)           20:29           10 min
   sign-off command            21:55           32 min    
   own checks                  21:42           18 min    
   ==========================  ==============  ==========

Synthesis gave 112,431 cells (113,908 in run full9). Placement met setup at
SS with ideal clocks. The clock tree stage found 37 synchronizers, one more
than before, kept the 74 nets between their stages from repair, met setup
after legalization and added 9,721 hold buffers (9,189 in run full9).

The first global route was stopped. Its clock slew step ran out of passes:
splits in the third and fourth pass loaded two ICGx1 clock gates (lane 1
forward stage 3, lane 3 forward stage 4), which read 175.8 and 136.2 ps at
SS with no pass left to size them. Timing repair then ended at -58.0 ps of
setup on lane 3's stage 5 digits, launched behind one of them, and hold
repair stood at -24.3 ps for over 1,300 iterations on lane 1's stage 3 scan
input, behind the other. Since a gate is sized one step a pass, the step now
allows eight passes (commit 3be72c2), and the stage ran again from the clock
tree. The eight passes brought both gates to ICGx5 and ICGx4, under 48 ps,
and left ten nets over 42 ps at SS: seven macro hang buffers (one at 83.9
ps), lane 1's stage 2 gate at its largest size (83.4 ps) and lane 1's stage
3 gate (47.0 ps). The hook started at -107.8 ps of setup (TNS -14.4 ns) on
global-route parasitics and ended at -50.9 ps (TNS -2.61 ns), with hold at
+9.5 ps and 3,366 more hold buffers (-36.0 ps, -1.16 ns and 781 buffers in
run full9). Setup repair had reached -38.6 ps before the hold buffers.
Global routing had no overflow. The router reached 0 violations after 7
passes (5 in run full9), at a peak of 39.3 GB.

3 ECO
=====

Extraction of the routed database (``make eco-vt``, step extract) read setup
at SS of -16.4 ps (TNS -190.0 ps) and hold of +18.9 ps at SS and +6.5 ps at
FF. Run full9's extraction by the same step had equalled its sign-off setup
(+13.3 ps). The step vt of flow/eco.tcl (commit 48271a4) swapped 23 cells on
the failing paths to SLVT, with the flow's setup margin of 5 ps::

   eco: 23 instances swapped to another Vt flavour, none moved
   eco: after Vt swaps; slow setup WNS 6.1 TNS 0.0, hold WNS 18.9 TNS 0.0; fast setup WNS 286.1 TNS 0.0, hold WNS 6.5 TNS 0.0

A faster flavour has the same outline and pins, so no cell had to move, and
the variant eco was finished to GDS from the same routing. The sign-off of
that first result (20:30 to 21:01) failed on routing, LVS and parasitics:
64 of 129,310 nets were open, and the wire length had fallen from 544,137
to 543,257 um. The swaps had been made by the resizer with the global router
started, and the router's callbacks took the wires of the swapped cells'
nets off. Leaving the incremental global route open did not help: a check
of each routed net's wire, added to the step, found the same 64 nets changed
(commits 9351716 and 40b52fb; the check's first form read a pointer for a
length and took every net for changed). On run full9's database, with the
route ended as in the first ECO, the same check found 897 nets changed for
309 swaps.

The step now only finds the swaps (vt) and writes them to a list. A second
session (vt_apply, commit 1c4799e) makes them on the routed database with
odb's swapMaster before any router or parasitics estimate is started,
checks that every routed net keeps its wire, reads the extracted parasitics
and writes the database::

   eco: 23 instances swapped to another Vt flavour, no cell moved, no wire changed
   eco: after Vt swaps; slow setup WNS 6.1 TNS 0.0, hold WNS 18.9 TNS 0.0; fast setup WNS 286.1 TNS 0.0, hold WNS 6.5 TNS 0.0

The figures of that session are those of the step vt: setup at SS went
from -16.4 to +6.1 ps on extracted parasitics, and hold stayed at +18.9 ps
at SS and +6.5 ps at FF. Both ECO sessions and the finish of the variant
took 11 minutes (21:12 to 21:23). They ran with the commands of make eco-vt
at commit 1c4799e, by hand, on the extraction that make eco-vt had written
at 21:02 with the same extraction step.

4 Sign-Off
==========

The sign-off command ran from the project's checkout, with its build folder
linked to run full10's, on the variant eco (``signoff run
signoff/cpr_slice.toml -D variant=eco --out build/signoff/cpr_slice -j 8
--record``) from 21:23 to 21:55, and wrote the 17 main figures to
runs/signoff.csv::

   SIGNOFF PASS cpr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS is +6.1 ps in func and mbist, as the ECO's extraction read it,
and hold is +4.4 ps at FF in every mode. The routing check found 0 of 129,310 nets open, LVS 0 shorts and 0
opens, and the parasitics check every loaded net extracted. The mutant
check caught 30 of 30 and 19 of 20 in control logic, and the planted faults
16 of 16, among them C3 (the proof without the clear mask) and C4 (release
1.1's rule, caught by the bench). The lock check passed, because the command
ran from the project's checkout.

The own checks of flow/signoff.sh ran alongside it with the same commands
(VARIANT=eco), from 21:24 to 21:42, and all passed: scan shift through
all 17 chains (14,456 bits over 1,448 cycles), the four-state reset, BIST on the final netlist
(clean and with a planted fault), shift power 13.60 mW at TT at 100 MHz,
the layout (SLVT 12.79%, 16,492 of 128,969 cells; aspect 1.601:1), the floorplan (chains of 624 flops on clk and 176 on pclk, 37 synchronizer
pairs), the port clocks
and the IR map at 1.25 times::

   PASS  clk slow: 659 port registers, mean insertion 399.2 ps, largest deviation 28.6 ps (at most 30 ps)
   PASS  clk fast: 659 port registers, mean insertion 232.2 ps, largest deviation 11.2 ps (at most 30 ps)
   IR VDD scale 1.25: worst drop 19.297 mV (2.757% of 0.70 V) at u_gain.u_rts_ram.u_macro (176.630, 139.776) um
   PASS  VDD drop 2.757% at scale 1.25, below 3.0%
   IR VSS scale 1.25: worst drop 17.382 mV (2.483% of 0.70 V) at u_gain.u_rts_ram.u_macro (176.630, 139.776) um
   PASS  VSS drop 2.483% at scale 1.25, below 3.0%

``make views VARIANT=eco NUM_CORES=2`` in the clone wrote the hand-off views
of the final result (21:24 to 21:33), and flow/check_views.py passed every
item (778 signal pins, 198 straps of each rail on M9, 754 of 754 tables
faster at FF). Views written from the first ECO result (20:30 to 20:38)
were replaced by them.

5 Before and After
==================

The main figures of both runs are given in the following table, run full9's
from runs/full9.rst and run full10's from the runs above.

.. table:: Run full9 and run full10

   ===================================  ======================  ======================
   Figure                               Run full9               Run full10
   ===================================  ======================  ======================
   cells synthesized, final             113,908, 130,203        112,431, 128,969
   die area                             38,992.8 um2            38,992.8 um2
   setup func and mbist SS, TT, FF      +13.3, +242.0,          +6.1, +240.7,
                                        +277.2 ps               +284.8 ps
   setup shift SS, TT, FF               +4,688.0, +4,757.1,     +4,676.6, +4,754.9,
                                        +4,792.4 ps             +4,800.7 ps
   hold, every mode, SS, TT, FF         +9.3, +8.3, +4.4        +18.6, +11.8, +4.4
                                        ps                      ps
   port skew at SS (sign-off)           41.2 ps                 36.2 ps
   port clocks clk, pclk (own check)    28.5, 8.8 ps            28.6, 14.5 ps
   clock pin slew at TT                 34.0 ps                 33.4 ps
   clock skew                           76.7 ps                 88.3 ps
   IR drop VDD, VSS at peak load        2.354%, 2.133%          2.373%, 2.122%
   IR drop VDD, VSS at 1.25 times       2.765%, 2.487%          2.757%, 2.483%
   power at TT, workload                82.465 mW               82.225 mW
   scan shift power at 100 MHz          13.60 mW                13.60 mW
   router violations, passes            0, 5                    0, 7
   wire length, vias                    542,761 um,             544,138 um,
                                        1,115,216               1,105,602
   hold buffers, tree and global route  9,189, 781              9,721, 3,366
   SLVT share                           12.76%                  12.79%
   ===================================  ======================  ======================

6 Not Done
==========

- The release run (``--release``) was not made on run full10 within the
  session; the last release stays release-1.1.
- The first ECO result's views and sign-off were superseded and are not
  part of the record; the hand-off views of the final result are those of
  21:24 to 21:33.
- make eco, which also repairs hold and routes every net again, was not
  run. Hold at FF is +4.4 ps.
- The 3,366 hold buffers of the global route were not sorted by cause; the
  repair stood at +2.3 ps on u_gain.s3_c11[33]'s scan input for most of its
  iterations.
- The check of each routed net's wire in the ECO was seen to fail on run
  full9's database with the incremental route ended (897 nets), and to
  pass on run full10's final result.
