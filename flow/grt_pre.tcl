# ==============================================================================
# grt_pre.tcl
# Before global routing: no second timing repair
# ==============================================================================

# The flow repairs design rules and timing once more on global-route
# parasitics, which read setup 20 to 45 ps worse than the routed wires do.
# That repair stalled at -30.6 ps on one forward stage 5 product for over
# 2,000 iterations, and a bound on its iterations did not hold (run full1),
# so it is left out. Setup and hold were repaired after the clock tree, and
# the last misses are for an ECO on the routed database.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Detailed routing of run full2 took over five hours on 8 threads and most
# of its passes were spent on M2, the pin layer, which global routing had
# filled to 42% of its capacity against 28% on M3 and 15% on M4. Less of M2
# and M3 is offered to global routing, and more of the upper layers, so
# that longer wires leave the pin layers (the platform gives 0.25 on every
# layer). Overflow is judged at this stage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
