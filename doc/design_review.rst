.. ============================================================================
.. design_review.rst
.. Review findings of the slice plan and their cover
.. ============================================================================

========================
Dammam-CPR Design Review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was shown with a failing
case, and the plan was fixed before the RTL was written. A second reading of
the plan later added findings S1 to S5. Bench runs are named by their
plusargs (``test=NAME``) and are listed in design.json. Each fault named
below is a patch in tests/faults/ that removes the fix. The faults check of
the sign-off configuration plants each one and expects the bench to fail.

The findings are listed in the following table.

.. table:: Review findings

   ====  ========  ========================================  ========================================  ========================================
   ID    Severity  Failing case                              Fix                                       Cover                                   
   ====  ========  ========================================  ========================================  ========================================
   R1    high      A smoother loop of five registers         Six registers from stage 2 through a      test=workload and every vector run, in
                   smooths each block with its neighbor      hold stage to the slot state write        which every slot has its own phase ramp.
                   slot's state at full rate                                                           The fault r1_smoother_five_registers
                                                                                                       fails them
   R2    high      A global freeze on sym_in_valid traps     Valid bit per stage, stages gated by it,  test=stop_end, test=gaps. The fault
                   the last five symbols of a group, so the  slot state register, so a gap is a        r2_global_freeze fails them
                   group never swaps                         bubble
   R3    medium    The first group after reset never swaps,  Full flag per bank, swap when the write   test=stray, test=early_start,
                   or a sweep of the empty bank outputs 240  bank is full and the read bank read out   test=resets. The fault
                   unwritten words                           or never filled                           r3_swap_needs_read_out fails them
   R4    high      Gated flip-flops never see a synchronous  Every clock gate opens while its          test=gain_rules (holding register
                   reset, so BIST outputs stay unknown and   domain's reset is asserted                cleared by presetn). The fault
                   gain writes can be refused at boot                                                  r4_gates_closed_in_reset fails it. The
                                                                                                       four-state Icarus run (tests/gatesim,
                                                                                                       check xprop) passes on the tree netlist
                                                                                                       of run full1
   R5    medium    A pilot stored as a symbol makes stage 4  Firmware writes the pilot weight,         test=workload, test=qpsk, placed timing
                   divide                                    decisions take theirs from a constant     of forward stage 4 (run place1). The
                                                             table                                     fault r5_pilot_weight_is_symbol fails
                                                                                                       the vector runs
   R6    medium    A slice reset clears the tap stages and   The tap stages have no reset              tap traffic checked in every cycle of
                   drops the neighbor's tap updates                                                    every run, through rst_n in test=resets.
                                                                                                       The fault r6_tap_stages_reset fails all
                                                                                                       runs
   R7    medium    A gain write during BIST completes        Gain writes refused with pslverr while    test=gain_rules, test=mbist. The fault
                   without error and is lost                 the synchronized test_mbist_en is high    r7_gain_writes_during_bist fails them
   R8    medium    Four VDD bumps on the outline and a 0.8%  1.8% for M9 and M8, 0.3% for M7 to M5,    IR at the worst bump offset (feed points
                   share for M9 and M8 need 63% of both      0.3% below, each rail at least 35% of M8  from flow/bumps.py), sign-off run of
                   layers for each rail                      and M9                                    run full3: VDD 2.72%, VSS 2.47%
                                                                                                       against 2.4%; run full5: VDD 2.34%,
                                                                                                       VSS 2.12%, passes; run full6: VDD
                                                                                                       2.43%, fails, VSS 2.21%; run full7:
                                                                                                       VDD 2.36%, VSS 2.13%, passes
   R9    medium    The SRAM field of 94.9 um does not fit    Field about 95 um wide and centered       floorplan check in CI
                   the middle third of a 199 um outline      between the logic regions, backs of       (flow/check_floorplan.py), runs place1
                                                             neighboring banks abutted                 and place4
   S1    high      A lane that starts 180 degrees off stays  At a pilot at position 0 the signs and    test=turn_qpsk, test=turn_qam16, against
                   inverted, because sin of the error reads  sizes of Re(y w) and Im(y w) choose a     the transmitted symbols from random
                   0 there. QPSK lanes started near 90       quarter turn of theta and the error       starting phases. The fault
                   degrees are held the same way             after it                                  s1_no_turn_correction fails them
   S2    medium    Gain writes are accepted while the        Writes need run 0 and the synchronized    test=gain_rules. The fault
                   smoother still reads the gain RAM after   idle flag, which is readable in STATUS    s2_gain_writes_before_idle fails it
                   run is cleared
   S3    medium    An asynchronous reset assertion reaches   reset_sync is a plain synchronizer, so    test=resets checks the two output beats
                   flip-flops of one symbol at different     both reset edges are launched by the      after rst_n falls. The fault
                   times, so a partial symbol leaves with    clock                                     s3_async_reset_assertion fails it. Skew
                   valid high                                                                          between flip-flops is not simulated
   S4    medium    An early start breaks the six-cycle       A group after a drop starts position 0    test=early_start. The fault
                   spacing, so the output depends on the     of every slot from the reset state        s4_drop_keeps_slot_states fails it
                   gaps before it
   S5    medium    Symbols that arrive mid-group after a     Symbols are ignored without error until   test=stray. The fault
                   reset have no defined treatment           the first start after a reset or after    s5_strays_after_reset fails it
                                                             enabling
   ====  ========  ========================================  ========================================  ========================================
