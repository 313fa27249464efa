# ====================================================================
# handoff_views.tcl  Abstract and timing views of the final layout
# ====================================================================

# One corner a session, since with several loaded every view takes the
# slow corner's clock-to-output. The constraints are a copy without the
# board's driving cell, which would count into every arc, and the
# parasitics are the sign-off extraction of the view's corner.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef $::env(VIEW_LEF)
}
