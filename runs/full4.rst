.. ============================================================================
.. full4.rst
.. Fourth pass: the grid moved off the SRAM pin edges
.. ============================================================================

=============================================
Run full4: Grid Off the SRAM Pin Edges
=============================================

Run full4 repeated run full3 with one change, the offset of the M5 grid
pairs (commit b2b2e3d, flow/pdn.tcl), which run full3 found beside the pins
of three SRAMs. It ran ``make signoff`` in a clean clone of commit b2b2e3d
with an empty build folder, on 8 threads, from 17:41 on 2026-12-23. The
figures below are from its logs and reports.

1 Flow
======

Synthesis, placement and the clock tree gave the same results as in run
full3 (113,720 cells synthesized; 2,859 hold buffers; setup -5.5 ps on 4
endpoints after the tree stage; the same bin buffer moves). Global routing
had no overflow (712,163 um); its report read setup -83.4 ps, TNS
-10.51 ns (453 endpoints) and 11 hold violations, against -74.9 ps and 28
in run full3.

Detailed routing ended with no violation after 8 of its 15 passes, in 73
minutes (4,387 s) at up to 38 GB:

.. table:: Detailed routing, violations at the end of each pass

   ===========  ==========  ==========
   Iteration    full3       full4
   ===========  ==========  ==========
   0            18,238      18,018
   1            1,743       1,605
   2            950         755
   3            184         18
   4            164         2
   5            155         1
   6            149         1
   7            148         0
   15           132         (stopped at 0)
   ===========  ==========  ==========

The whole flow to GDS took 123 minutes (7,377 s). The flow's final report,
with both corners in one session, reads setup -99.9 ps, TNS -1.83 ns (60
endpoints), 10 hold violations and 51 slew violations: the timing misses of
run full3, which this run did not address.

.. figure:: full4_final_routing.png

   Run full4 after routing, from the flow's final report (reports/
   final_routing.webp.png, scaled): no DRC marker.

2 Sign-Off Checks of the Layout
===============================

``signoff run signoff/cpr_slice.toml --only routing,drc,lvs,antenna`` on the
final database of run full4 (-j 3, 25 minutes, pending list of commit
81cf344) read:

.. table:: Layout checks of run full4

   =========  ==========  =====================================================
   Check      Items       Result
   =========  ==========  =====================================================
   routing    5 of 6      4 shorts: M2 VDD rails touch the obstructions of the
                          upper row's four SRAMs at y = 89.377 um; no rule
                          violation
   drc        3 of 4      only the old pending row failed; no marker in the 80
                          windows that the deck sampled
   lvs        7 of 8      only the old pending row failed; no short or open
   antenna    n/a         the kit has no antenna rules
   =========  ==========  =====================================================

The four shorts come from the floorplan: the SRAMs of the upper row are
placed on the row grid at y = 89.37 um, and the macro placer snaps them to
the M4 track grid at 89.376 um, 6 nm into the M2 rail below (whose top edge
is at 89.379 um). The lower row's snap leaves 15 nm. The pending list now
holds these for routing, and no row for DRC or LVS.

The whole sign-off run of run full4 (flow/signoff.sh) was still running when
this record was written and is not reported here; timing, power, drop and
the own checks of run full4 have not been read.
