# ====================================================================
# eco_fill_strip.tcl  Fill taken off the changed layers
# ====================================================================

# The spliced DEF is read into a new database, whose fill on the changed
# layers goes. A DEF with no fill at all is written beside it, from which
# the fill of those layers is drawn as in the base flow.
set fill_layers $::env(ECO_FILL_LAYERS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_spliced.def
set block [ord::get_db_block]

set kept 0
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $fill_layers} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "ECO-FILL $removed fill shapes taken off $fill_layers, $kept kept on the layers above"
write_db $::env(RESULTS_DIR)/6_0_eco_kept.odb

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
file mkdir $::env(ECO_BARE_DIR)
write_def $::env(ECO_BARE_DIR)/6_final.def
