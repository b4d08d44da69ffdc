.. ============================================================================
.. full9.rst
.. Ninth pass: the mended clock crossings, laid out again
.. ============================================================================

=====================================================
Run full9: Layout of the Mended Crossings
=====================================================

Run full9 laid out the RTL of commit 6348035, which mends three defects in
the crossings between pclk and clk of release 1.0 (specification, section
1.3). The changes reach the netlist, so the whole flow ran again from
synthesis, with the flow scripts unchanged since run full8.

A fresh clone of commit 6348035, whose build folder was a link to an empty
folder, ran ``make flow NUM_CORES=8`` on 2026-12-25 from 10:56. When the GDS
was written (13:56) the clone was fast-forwarded to commit d111fbf, which
adds the bench tests, the crossing proof, the planted faults and the
documents but changes no stage input (flow/stage_stamps.py kept all six
stages). ``make signoff RECORD=1 SIGNOFF_JOBS=8 NUM_CORES=8`` then ran the
sign-off command and the own checks. At its start OpenROAD-flow-scripts ran
its final report and GDS merge again (13:59 to 14:06), because it took them
for out of date after the checkout changed; the sign-off read that second
result.

1 Defects and Mends
===================

The three defects and their mends are listed in the following table. Each
has a test that fails on the RTL of release 1.0 and passes on commit 6348035,
and each mend has a planted fault that removes it again.

.. table:: Defects of release 1.0 and their mends

   ==================================  ====================================  ========================================
   Defect                              Mend                                  Test and planted fault
   ==================================  ====================================  ========================================
   presetn just after a complete       each group keeps the format it        bench, test=presetn_group_end (in
   16QAM group: its last symbols are   opened with, and each symbol carries  test=resets): 366 errors on 7bfbd90's
   sliced as QPSK                      it to the slicer of forward stage 3   RTL, pass on 6348035. Fault C1
   both resets at their minimums:      after its own reset the clk side      bench, test=resets_together (in
   a group opens on the old run,       holds run low until it has sampled    test=resets): 24 errors on 7bfbd90's
   drops and counts one error          presetn high                          RTL, pass on 6348035. Fault C2
   GROUP_ERRORS cleared by rst_n       the pclk side takes the Gray count    proof in tests/crossing_checks: fails
   changes several Gray bits at once,  only when two successive samples      without the filter (0x85AB cleared,
   and a read can return a count       agree                                 read as 0x85AC), passes with it.
   never held                                                                Fault C3
   ==================================  ====================================  ========================================

The format is carried per symbol because presetn clears run and qam16 on
one pclk edge, and qam16 reaches clk one cycle before run, so the live
format used to change under symbols still in the filter. The run hold uses a
new two-flop synchronizer of presetn into clk, listed as a crossing of its
own in the sign-off configuration. The read filter adds one pclk cycle to a
GROUP_ERRORS read.

2 Stages
========

The stage times are given in the following table, from the logs of the build
folder (8 threads).

.. table:: Stage times, run full9

   ====================  ==============  ==========
   Stage                 End             Elapsed
   ====================  ==============  ==========
   synthesis             10:58           2 min 14 s
   floorplan             11:00           1 min 42 s
   placement             11:14           14 min 19 s
   clock tree            11:32           18 min 1 s
   global route          12:34           61 min 58 s
   detailed route        13:50           75 min 27 s
   finish and report     13:56           6 min 8 s
   sign-off command      14:35           29 min 33 s
   own checks            14:55           20 min 31 s
   ====================  ==============  ==========

Synthesis gave 113,908 cells (112,139 in run full8). Placement met setup at
SS with ideal clocks. The clock tree stage found 36 synchronizers, one more
than before, kept the 72 nets between their stages from repair, met setup
after legalization and added 9,189 hold buffers (9,625 in run full8). The
global route hook started at -90.6 ps of setup (TNS -17.9 ns) on global-route
parasitics and ended at -36.0 ps (TNS -1.16 ns) with hold at +10.7 ps and 781
more hold buffers (-25.8 ps, TNS -0.84 ns and 3,371 buffers in run full8);
eight clock tree nets stayed over 42 ps at SS, seven of them macro hang
buffers (ten nets in run full8). Global routing had no overflow. The router
reached 0 violations after 5 passes (7 in run full8), at a peak of 40.1 GB.

3 Sign-Off
==========

The sign-off command ran from 14:06 to 14:35 (-j 8) with --record, which
wrote the 17 main figures to runs/signoff.csv::

   SIGNOFF PASS cpr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Setup at SS is +13.3 ps in func and mbist, from u_seq.s1_slot[4] to lane 1's
forward stage 2 sine register, the same kind of path as in run full8. Hold
is +4.4 ps at FF, on a scan path from test_scan_in[6]. The crossing check
found 34 crossings, presetn into clk among them (synchroniser/presetn, one
crossing). The mutant check caught 30 of 30 and 19 of 20 in control logic,
the planted faults 15 of 15, among them C1 to C3. lock is not applicable in
the clone; the release run below compares it.

The release run (``signoff run signoff/cpr_slice.toml -D variant=base
--release --out build/signoff/release -j 8``) ran from the project's
checkout at commit d111fbf, with run full9's runs/signoff.csv and its build
folder linked to run full9's, from 14:37 to 15:13::

   SIGNOFF PASS cpr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It compared the project's limits with the locked copy (lock passed), held
the record's 19 items, met the die area goal and caught the 15 planted
faults. At a release the extra bench does not count, so its mutant check
caught 18 of 20 mutants in control logic (90%, bar 70%), with survivors 92
and 98 as before, and 30 of 30 over all modules.

The own checks of flow/signoff.sh ran from 14:35 to 14:55 and all passed:
scan shift through all 17 chains (14,447 bits over 1,448 cycles), the
four-state reset, BIST on the final netlist (clean and with a planted fault),
shift power 13.60 mW at TT at 100 MHz, the layout (SLVT 12.76%, 16,613 of
130,203 cells; aspect 1.601:1), the floorplan (chains 623 to 624 flops on
clk and 190 on pclk), the port clocks and the IR map at 1.25 times::

   PASS  clk slow: 659 port registers, mean insertion 395.8 ps, largest deviation 28.5 ps (at most 30 ps)
   PASS  clk fast: 659 port registers, mean insertion 230.1 ps, largest deviation 15.7 ps (at most 30 ps)
   IR VDD scale 1.25: worst drop 19.355 mV (2.765% of 0.70 V) at u_gain.u_rts_ram.u_macro (176.630, 139.776) um
   PASS  VDD drop 2.765% at scale 1.25, below 3.0%
   IR VSS scale 1.25: worst drop 17.410 mV (2.487% of 0.70 V) at u_gain.u_rts_ram.u_macro (176.630, 139.776) um
   PASS  VSS drop 2.487% at scale 1.25, below 3.0%

The port clock check passed on clk at SS with 1.5 ps to spare (22.1 ps in run
full8). ``make views NUM_CORES=2`` in the clone (14:14 to 14:23) wrote the
hand-off views, and flow/check_views.py passed every item (778 signal pins,
198 straps of each rail on M9, 754 of 754 tables faster at FF). A first
start at 13:59 failed on a SPEF that the final report was writing again at
the time (STA-1670, syntax error); it was started again once the report had
finished.

4 Before and After
==================

The main figures of both runs are given in the following table, run full8's
from runs/full8.rst and run full9's from the runs above.

.. table:: Run full8 and run full9

   ===================================  ======================  ======================
   Figure                               Run full8               Run full9
   ===================================  ======================  ======================
   cells synthesized, final             112,139, 129,162        113,908, 130,203
   die area                             38,992.8 um2            38,992.8 um2
   setup func and mbist SS, TT, FF      +14.3, +252.7,          +13.3, +242.0,
                                        +298.0 ps               +277.2 ps
   setup shift SS, TT, FF               +4,689.7, +4,767.9,     +4,688.0, +4,757.1,
                                        +4,813.2 ps             +4,792.4 ps
   hold, every mode, SS, TT, FF         +4.7, +5.6, +3.5        +9.3, +8.3, +4.4
                                        ps                      ps
   port skew at SS (sign-off)           28.5 ps                 41.2 ps
   port clocks clk, pclk (own check)    22.1, 10.7 ps           28.5, 8.8 ps
   clock pin slew at TT                 36.2 ps                 34.0 ps
   clock skew                           79.5 ps                 76.7 ps
   IR drop VDD, VSS at peak load        2.364%, 2.131%          2.354%, 2.133%
   IR drop VDD, VSS at 1.25 times       2.777%, 2.493%          2.765%, 2.487%
   power at TT, workload                82.459 mW               82.465 mW
   scan shift power at 100 MHz          13.60 mW                13.60 mW
   DRC (80 windows), LVS, routing       pass, 0, 0              pass, 0, 0
   router violations, passes            0, 7                    0, 5
   wire length, vias                    539,650 um,             542,761 um,
                                        1,102,623               1,115,216
   SLVT share                           11.63%                  12.76%
   control mutants                      95% (extra bench)       95% (extra bench)
   ===================================  ======================  ======================

The sign-off port skew grew from 28.5 to 41.2 ps at SS against its limit of
48.5 ps. The register at the edge of that spread, g_lane[1].u_fwd.s4_y_q[4],
drives a scan output. The own check of the specification's 30 ps takes the
``sym_`` and ``tap_`` port registers alone and read 28.5 ps on clk at SS.

5 Not Done
==========

- No ECO on the routed database was run; none was needed. Release 1.0 had
  none either, so no ECO script or patch is left over.
- The hold, clock and IR weaknesses of run full8 stand as listed in the
  README; their causes were not worked on.
- The final report and GDS merge ran twice in the clone, once at the end of
  the flow and once at the start of make signoff; the two results were not
  compared.
- The tests of the first two defects run inside test=resets, because the
  sign-off command allows at most twelve bench runs; each can also be
  started alone (+test=presetn_group_end, +test=resets_together).
- The crossing proof allows one change of the error count in each pclk
  cycle; two changes within one pclk cycle are outside it (integration
  notes, 2.2).
