# ==============================================================================
# views.sdc
# Constraints for the hand-off timing views (flow/views.tcl)
# ==============================================================================

# The functional constraints (constraints/func.sdc) without the input drivers:
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from constraints that have none, and the chip's own
# drivers come on top at integration.
set core_period 969.69
source constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_mbist_en]
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/sym_ports.sdc
source constraints/tap_ports.sdc
source constraints/apb_ports.sdc
source constraints/test_ports.sdc
source constraints/crossings.sdc
