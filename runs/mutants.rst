.. ============================================================================
.. mutants.rst
.. Mutant survivors, the clock gate watch and the swap proof
.. ============================================================================

===========================
Run mutants: Survivors
===========================

1 Results
=========

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 in control logic. The runs that decided the survivors are listed in
the following table.

.. table:: Mutant check runs

   ========================================  ==========  ===========  =================
   Run                                       All         Control      Survivors
   ========================================  ==========  ===========  =================
   CI, commit d35832b                        (earlier)   (earlier)    seven
   CI, commit a3e06ed, 2026-12-22            30 of 30    18 of 20     92, 98
   Working tree on 1f75599, 2026-12-24       30 of 30    19 of 20     92
   ========================================  ==========  ===========  =================

The last run was ``signoff run signoff/cpr_slice.toml --only
lock,design,bench,mutants,coverage -j 3`` from 20:53 to 20:57 on 2026-12-24.
It ended SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed, lines at 100% and branches at 99.9%. Mutant 98 was caught by the
extra bench's run ``test=mbist,seed=3``. The design's own bench alone, which
is what binds at a release, catches 100% over all modules and 90% in control
logic (18 of 20), so at a release mutant 98 counts as a survivor again. The
bench figures stayed as recorded (bench_cycles 6921, window 3889.7 to
6449.53 ns, 4.0 symbols a cycle).

2 Clock gate watch
==================

Mutant 98 inverts the reset term of ``open = enable | reset`` in the clock
gate of lane 0's smoother stage 3. Outside reset the gate then stays open,
so the stage 3 registers load in every cycle. They have no reset, and stage
4 loads them only when s3_valid is set, which follows s2_valid, so no output
changes. Only the clock activity shows the fault. The sign-off command's
own proof did not finish on a design of this size.

The watch (tb/clock_gate_watch.sv) is bound to every ICG cell by cell type.
The mutant copies and the netlists are flat and keep the ICG instances, but
neither the ``clock_gate`` wrappers nor their net names, so a hierarchical
name would hold in one of them only. A gate on a cell type that no bind
names goes unwatched, so each window also requires the number of watched
gates to equal the design's 119 (28 a lane, three gain, two BIST and two APB
gates). In the final netlist of run full7 the gates are ICGx1 to ICGx5, and
the count holds there too.

The bench marks quiet windows, in which both resets have released, no
symbol, BIST or gain write is in flight and STATUS.idle holds, so that every
gate's enable and reset are low. A rising edge of any gated clock in a
window fails the run. The windows lie in reads that every run makes anyway,
so no cycle is added. They are listed in the following table.

.. table:: Quiet windows

   ========================  ==========================================  ===========================
   Window                    Span                                        Runs
   ========================  ==========================================  ===========================
   after power-up            CTRL, GROUP_ERRORS and MBIST_MASK reads     every run
                             and the STATUS poll after the ID read
   after the lanes stopped   CTRL and GROUP_ERRORS reads after           vectors, resets, gain_rules
                             STATUS.idle
   after BIST                GROUP_ERRORS read after STATUS.idle         mbist
   ========================  ==========================================  ===========================

The watch reaches inside the design, which the design check refuses in the
main bench (the first run of 2026-12-24 with the binds in
tb/cpr_slice_tb.sv failed there with "20 places where the bench reaches
inside the design"). It therefore runs as an extra bench of
signoff/cpr_slice.toml, the same bench with the watch file added, in the runs
``+test=stop_end +seed=3`` and ``+test=mbist +seed=3``. The design check does
not read extra benches. The extra bench was built by hand on the final netlist of run full7
and passed both runs. A copy of that netlist with the lane 0 smoother stage 3
gate's ENA tied high failed with "82 gated clock edges after power-up".

3 Swap condition
================

Mutant 92 sticks the term ``!full_next[!write_bank]`` of the swap condition
at 1, so the banks would swap as soon as the write bank is full. The two
conditions differ only where both full flags are set at once, and no input
reaches that state. A bank becomes full at its 240th write, and writes come
at most one a cycle, because the write address advances only for words in
the forward pipeline and restarts at 0 with each group's first word. The read
bank is read from the cycle after the swap, one word in every cycle without a
stall, and its flag clears at the 240th read, 240 cycles after the swap. The
next group's 240th write comes 240 cycles after the previous one at the
earliest, so in that cycle the read bank clears as the write bank fills
(specification, section 6.2). The mutant therefore changes no signal in any
cycle after a reset, and no test can catch it.

The invariant was proved for the frozen cpr_seq (tests/mutant_checks/
seq_swap.sby, with the property in swap_property.sv). The proof holds for
every input sequence, resets included, from any register state once a reset
has been seen, so it covers the sequencer in every use in the slice. abc pdr
proved it in 91 s (2026-12-24, 20:59 to 21:00), and in 135 s on the cpr_seq
of commit 6348035, which adds the group format register (2026-12-25). The proof is run with
``sby -f -d WORKDIR tests/mutant_checks/seq_swap.sby``.

4 Bad inputs
============

tests/mutant_checks/run_bad_inputs.sh builds broken copies of the RTL in
its work folder (``WORK``, build/mutant_checks by default) and exits 0 only
when each fails as listed in the following table. It ran on 2026-12-25 from
12:00 to 12:05 with ``WORK=... JOBS=3``, on the RTL of commit 6348035, and
ended with "0 cases missed". The early full flag is searched for by bounded
model checking (abc bmc3, 48 cycles), because pdr passed its 15 minute
time-out on that copy once the group format register was added to cpr_seq.

.. table:: Bad inputs

   ==========================  =============================================  ==================================================
   Copy                        Change                                         Result
   ==========================  =============================================  ==================================================
   gate_reset_inverted         smoother stage 3 gates take ``!rst``           "328 gated clock edges after power-up while every
                                                                              enable and reset was low, the first at
                                                                              cpr_slice_tb.dut.g_lane[0].u_rts.u_gate_s3.u_icg"
   gate_unwatched              clock_gate on the RVT ICG cell                 "0 clock gates are watched, expected 119"
   bank_full_early             full flag at every address 7 modulo 32         "Assert failed in cpr_seq", counterexample at
                                                                              step 31 (bmc3), under 1 s
   (clean cpr_seq)             none                                           proof passes, 135 s
   ==========================  =============================================  ==================================================

A full flag at one wrong address per group (address 39, say) is no bad
input, because the groups stay 240 cycles apart. A proof run on that copy
ended at its 30 minute time-out without a result.

5 Survivors
===========

The survivors of the three runs and their reasons are given in the following
table.

.. table:: Survivors

   ===  =================================================  ====================================================
   #    Mutant                                             Reason
   ===  =================================================  ====================================================
   28   cpr_gain: smoother gain read enable stuck at 1     Extra reads load the same word in the same cycles,
                                                           or position 39's word, which is never used
   92   cpr_seq: swap condition '!full_next[!write_bank]'  Equivalent: the write bank never fills before the
        stuck at 1                                         read bank is read out (section 3, proved)
   98   clock_gate: reset inverted in 'enable | reset'     No output changes. Caught by the clock gate watch
        (lane 0 smoother stage 3)                          of the extra bench, but not by the main bench
   106  cpr_seq: accept stuck at 1 for s1_first            s1_first is read only with s1_valid, in the cycle
                                                           after an accepted symbol, where it is unchanged
   ===  =================================================  ====================================================

Mutants 28 and 106 were drawn only in the run on d35832b, and their reasons
rest on reading the RTL. Mutant 92 stays a survivor of the sign-off command,
because its own proof did not finish.
