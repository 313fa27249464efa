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
# The test port's mode registers hold every mode by case analysis, so the
# repair reads the nets behind them, the test point selects among them,
# as constants with no slew, while the sign-off timer judges their slew.
# Slew and load are repaired with that case analysis lifted in func, and
# it is set again before the hold repair.
set mode_pins [get_pins {u_core.u_test_port.scan_mode*/Q u_core.u_test_port.bist_run*/Q u_core.u_test_port.bist_fault*/Q}]
unset_case_analysis $mode_pins
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN) -verbose
set_case_analysis 0 $mode_pins

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(DESIGN_DIR)/obs_taps.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(DESIGN_DIR)/grt_report.tcl
