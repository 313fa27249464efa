# ====================================================================
# grt_repair.tcl  Slew repair after the repairs at global route
# ====================================================================

# Hold repair at global route can put a delay cell on a long wire, and
# no later step repairs slew. The margin covers the sign-off extraction,
# which reads about 12% above the flow's own on such nets. A buffer for
# slew can take the place of a hold delay, so hold is repaired again,
# with the test modes in view.
source $::env(DESIGN_DIR)/mode_scenes.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(DESIGN_DIR)/obs_taps.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(DESIGN_DIR)/grt_report.tcl
