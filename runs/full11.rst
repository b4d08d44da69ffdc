.. ============================================================================
.. full11.rst
.. make signoff from an empty build folder, ECO included
.. ============================================================================

=====================================================
Run full11: make signoff from a Clean Checkout
=====================================================

Run full11 built the delivered layout with one ``make signoff`` from a
fresh clone of commit a2bd46c, whose build folder was a link to an empty
folder, and judged it with the sign-off command, the own checks and the
hand-off views. The RTL is that of commit d6c4915, as in run full10.

Until commit a2bd46c, ``make signoff`` built the flow's own result, the
variant base, and judged it. That database misses setup at SS by 16.4 ps
on extracted parasitics (TNS -190.0 ps, run full10), and the layout that
passed sign-off in run full10 was the variant eco, made by ``make eco-vt``
and judged with ``-D variant=eco``, each step started by hand. Commit
a2bd46c makes the target depend on the ECO stage, keeps that stage by the
content of its inputs (flow/stage_stamps.py), and makes flow/signoff.sh and
the sign-off configuration judge the variant eco by default. The sign-off
command runs beside the own checks and the views, and the IR map follows
its verdict, because it reads the sign-off run's activity.

1 The Command
=============

The run was started on 2026-12-25 at 22:39, on eight processors (taskset
0 to 7), with::

   make signoff NUM_CORES=8 SIGNOFF_JOBS=8 RECORD=1

RECORD=1 made the sign-off command write its main figures to
runs/signoff.csv, which is committed with this record.

2 Stages
========

The stage times are given in the following table, from the logs of the build
folder (8 threads). The flow's own finish of the variant base is no longer
part of the target and did not run.

.. table:: Stage times, run full11

   ==========================  ==============  ==========
   Stage                       End             Elapsed
   ==========================  ==============  ==========
   synthesis                   22:41           1 min 41 s
   floorplan                   22:43           1 min 30 s
   placement                   22:53           10 min
   clock tree                  23:08           14 min 43 s
   global route                00:06           58 min 4 s
   detailed route              01:27           81 min 7 s
   ECO and finish              01:40           12 min
   sign-off command            02:16           36 min
   own checks and views        02:06           27 min
   IR map                      02:19           3 min
   ==========================  ==============  ==========

Every stage repeated run full10. The clock tree database is the same file
(equal checksums), and the global route hook ended with the same lines::

   [INFO RSZ-0032] Inserted 3366 hold buffers.
   grt_post: after timing repair, setup WNS -50.9 ps, TNS -2613.6 ps; hold WNS 9.5 ps

The global route database differs from run full10's in its bytes but not in
its figures, as OpenROAD writes some lists in a changing order
(runs/full8.rst). The router reached 0 violations
(544,137 um, 1,105,602 vias) at a peak of 40.2 GB, after 7 passes as in
run full10. The ECO stage read the
same setup miss and made the same 23 swaps::

   eco: extracted routed database; slow setup WNS -16.4 TNS -190.0, hold WNS 18.9 TNS 0.0; fast setup WNS 286.1 TNS 0.0, hold WNS 6.5 TNS 0.0
   eco: 23 instances swapped to another Vt flavour, no cell moved, no wire changed
   eco: after Vt swaps; slow setup WNS 6.1 TNS 0.0, hold WNS 18.9 TNS 0.0; fast setup WNS 286.1 TNS 0.0, hold WNS 6.5 TNS 0.0

3 Sign-Off
==========

The sign-off command ran inside flow/signoff.sh on the variant eco
(``signoff run signoff/cpr_slice.toml -D variant=eco --out
build/signoff/cpr_slice -j 8 --record``) from 01:40 to 02:16::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        54 of 54 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  faults       16 of 16 items passed, 183 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had nothing to compare in a clone that has no locked copy
beside it; the committed limits equal the locked ones, and the lock check
passed in the kept-folder run of section 4, from the project's checkout.
The 17 figures written to runs/signoff.csv equal run full10's, so the file
did not change.

The own checks ran beside the command and all passed: scan shift through
all 17 chains (14,456 bits over 1,448 cycles), the four-state reset, BIST
on the final netlist (clean and with a planted fault), shift power
13.60 mW at TT at 100 MHz, the layout (SLVT 12.79%, 16,492 of 128,969
cells), the floorplan, the port clocks and the hand-off views (778 signal
pins, 198 straps of each rail on M9, 754 of 754 tables faster at FF). The
IR map followed the verdict::

   PASS  clk slow: 659 port registers, mean insertion 399.2 ps, largest deviation 28.6 ps (at most 30 ps)
   PASS  VDD drop 2.757% at scale 1.25, below 3.0%
   PASS  VSS drop 2.483% at scale 1.25, below 3.0%
   signoff.sh: every check passed

The figures of the sign-off command and of the own checks are run full10's
(runs/full10.rst, section 5): setup +6.1, +240.7 and +284.8 ps at SS, TT and
FF, hold +18.6, +11.8 and +4.4 ps, port skew 36.2 ps at SS, clock pin slew
33.4 ps, IR drop 2.373% and 2.122%, power 82.225 mW. The tap bus registers
are on clk chains 4 to 10 of the final netlist, and the slice's Liberty
views give clk an insertion of 298 to 399 ps slow and 188 to 248 ps fast at
the rising edge, and pclk 142 to 167 ps and 90 to 104 ps.

4 The Target on a Kept Build Folder
===================================

Before run full11, the same target ran in a fresh checkout of commit
a2bd46c whose build folder was run full10's, kept from an earlier session
(``make signoff NUM_CORES=8 SIGNOFF_JOBS=4``, 22:40 to 23:44, taskset 8 to
14, without RECORD). The stamps kept every stage of the flow. The ECO stage
had no stamp, so it ran again and made the same 23 swaps (22:40 to 22:51).
The sign-off command compared its figures with run full10's record, and
every one was equal::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, the views and the IR map passed (``signoff.sh: every check
passed``, exit status 0). Asked again, the stamp kept the ECO stage, and a
changed line in flow/eco.tcl made it due.

5 Release Run
=============

The release run (``signoff run signoff/cpr_slice.toml --release --out
build/signoff/release -j 8``) ran from the project's checkout at commit
3164346, whose signoff/pending is empty, with runs/signoff.csv as committed
and its build folder linked to run full11's, from 02:21 to 02:52 on
2026-12-26::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 190 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It compared the project's limits with the locked copy, held the record's
19 items, and caught the 16 planted faults. At a release the extra bench
does not count, so the mutant check caught 18 of 20 mutants in control
logic (90%, bar 70%), with survivors 92 and 98 as before, and 30 of 30 over
all modules. The release is tagged release-1.2.

6 Not Done
==========

- The stage times were taken while the kept-folder run of section 4 (22:40
  to 23:44, processors 8 to 14) and a CI run (22:45 to 23:01) shared the
  machine, so synthesis to global route may read slow.
- Nothing in the layout changed from run full10, so its open items stand:
  hold at FF +4.4 ps, the own port clock check 1.4 ps inside its 30 ps on
  clk at SS, ten clock tree nets over 42 ps at SS on global routes, and
  13,087 hold buffers not sorted by cause.
- make eco, which also repairs hold and routes every net again, is not part
  of make signoff and was not run.
