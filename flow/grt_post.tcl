# ==============================================================================
# grt_post.tcl
# After global routing: design rules and timing repaired on global-route
# parasitics
# ==============================================================================

# Run full3 met every slew limit on placement and global-route estimates and
# then read 49 pins over the 320 ps limit on routed wires, the worst (417 ps)
# at a buffer of the sequencer's slot select tree, whose path also set the
# worst setup slack (-93.8 ps). The flow's own repair at this stage, whose
# timing repair has no bound, is left out (flow/grt_pre.tcl). Design rules
# are repaired here, on global-route parasitics, with a slew margin that
# covers the 30% by which routed slews exceeded these estimates in run full3,
# and then timing in bounded steps (below). After each repair the new and
# moved cells are legalized and their nets routed incrementally; the guides
# are written again for detailed routing.
set ::env(SLEW_MARGIN) 30

proc cpr_grt_slack { label } {
  puts [format "grt_post: %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

estimate_parasitics -global_routing
puts "grt_post: before repair, [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
puts "grt_post: after design repair, [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations"
cpr_grt_slack "after design repair"

# Clock slew at the register pins is limited to 60 ps at TT. The slew step
# after the tree (flow/cts_post.tcl) reads placement estimates, which missed
# the leaf net that read 65.5 ps at TT at run full6's sign-off (a BUFx12
# below lane 2's smoother stage 4 clock gate, 30 registers over 28 by 17 um).
# On global-route parasitics of run full6's tree that net reads 48.4 ps at
# SS; over the 953 tree nets that drive registers, sign-off at TT read a
# median 0.70 times these SS figures, and that one net 1.35 times. The same
# step therefore runs here on global-route parasitics with a limit of 42 ps
# at SS (57 ps at the worst ratio seen; 36 register nets of run full6's tree
# were over it); each pass legalizes the changed buffers and routes their
# nets again before the next reading. A split loads the driver above it,
# and a clock gate is sized one step a pass, so the passes are eight: with
# four, the first attempt of run full10 left two ICGx1 gates that late
# splits had loaded at 175.8 and 136.2 ps, and timing repair then ended at
# -58.0 ps of setup and stalled at -24.3 ps of hold behind one of them.
source [file join [file dirname [info script]] clock_tree.tcl]
set grt_clock_slew_limit_ps 42
set grt_clock_roots [list [[ord::get_db_block] findBTerm clk] [[ord::get_db_block] findBTerm pclk]]
set grt_clock_roots [lmap bterm $grt_clock_roots {$bterm getNet}]
for {set pass 1} {$pass <= 8} {incr pass} {
  global_route -start_incremental
  set changed [clock_tree::slew_pass $grt_clock_roots $grt_clock_slew_limit_ps grt_post $pass]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$changed} break
}
clock_tree::report_slow $grt_clock_roots $grt_clock_slew_limit_ps grt_post
# After these passes the timing repair below stopped at once with EST-0104
# (inconsistent parasitics state), also after one more incremental route
# and a fresh global-route estimate; an estimate from placement first, then
# from global routing, let it run (a probe on run full7's tree).
estimate_parasitics -placement
estimate_parasitics -global_routing

# Timing is repaired here in bounded steps. In run full1 the flow's repair of
# every endpoint stalled on one forward product for 2,000 iterations; the
# setup repair here takes the worst fifth of the failing endpoints and at
# most four passes on each, so at most about 0.8 times the failing endpoints
# in iterations. Hold is then repaired with the flow's margin (10 ps at FF
# after the tree), on these closer parasitics, where routed wires left 19
# endpoints at up to -5.1 ps in run full3. Setup is repaired to a margin of
# 10 ps: in run full5, repaired here to 0 ps, routed wires took up to 2.5 ps
# more from paths outside the forward product (u_rts.s3_d_omega at -2.5 ps
# at sign-off). In run full6 the four passes left -49.0 ps here (from
# -57.7) on lane 1's forward stages, and lane 3's stage 5 product, not among
# the worst here, missed by 9.6 ps at sign-off; the passes are eight and the
# share of endpoints two fifths. Hold is repaired to 15 ps here: in run full6,
# repaired to 10 ps, it read +3.6 ps after repair and -5.7 ps at FF at
# sign-off (lane 0's bank word register to u_rts.s3_i), 9.3 ps lost to
# routed wires.
set grt_hold_margin_ps 15
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 40 -max_passes 8 -skip_last_gasp -verbose
repair_timing -hold -setup_margin 0 -hold_margin $grt_hold_margin_ps -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
cpr_grt_slack "after timing repair"

check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
