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

# Timing is repaired here in bounded steps. In run full1 the flow's repair of
# every endpoint stalled on one forward product for 2,000 iterations; the
# setup repair here takes the worst fifth of the failing endpoints and at
# most four passes on each, so at most about 0.8 times the failing endpoints
# in iterations. Hold is then repaired with the flow's margin (10 ps at FF
# after the tree), on these closer parasitics, where routed wires left 19
# endpoints at up to -5.1 ps in run full3. Setup is repaired to a margin of
# 10 ps: in run full5, repaired here to 0 ps, routed wires took up to 2.5 ps
# more from paths outside the forward product (u_rts.s3_d_omega at -2.5 ps
# at sign-off).
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 20 -max_passes 4 -skip_last_gasp -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
cpr_grt_slack "after timing repair"

check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
