# ====================================================================
# fill_db.tcl  Metal fill into the routed database
# ====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Fill shapes from the GDS
set layers {}
set count 0
set shapes [open $::env(FILL_SHAPES)]
while {[gets $shapes line] >= 0} {
  lassign $line name left bottom right top
  if {![dict exists $layers $name]} {
    dict set layers $name [$tech findLayer $name]
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] [expr {round($left * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  incr count
}
close $shapes

# A fill stage that read no shapes has lost its input
if {$count == 0 || [llength [$block getFills]] != $count} {
  error "fill: $count shapes read, [llength [$block getFills]] in the database"
}
puts "FILL-DB $count shapes into the database"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
