# ====================================================================
# eco_fill_add.tcl  New fill of the changed layers
# ====================================================================

set fill_layers $::env(ECO_FILL_LAYERS)

read_db $::env(RESULTS_DIR)/6_0_eco_kept.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set before [llength [$block getFills]]

# Fill shapes of the changed layers alone
set count 0
set shapes [open $::env(ECO_FILL_SHAPES)]
while {[gets $shapes line] >= 0} {
  lassign $line name left bottom right top
  if {$name ni $fill_layers} {
    continue
  }
  odb::dbFill_create $block 0 0 [$tech findLayer $name] [expr {round($left * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  incr count
}
close $shapes

# A fill step that added nothing has lost its input
if {$count == 0 || [llength [$block getFills]] != $before + $count} {
  error "fill: $count shapes read, [llength [$block getFills]] in the database over $before kept"
}
puts "ECO-FILL $count shapes on $fill_layers into the database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
