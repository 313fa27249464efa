# ====================================================================
# eco_picture.tcl  Picture of the change and its nets
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fill hides the wires, so it is left out of this session
set block [ord::get_db_block]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Only the change nets keep their wires in this session, so that the
# picture shows them over the cells between clusters c13 and c14
set nets_file [open $::env(ECO_NETS)]
set change_nets [split [string trim [read $nets_file]] "\n"]
close $nets_file
foreach net [$block getNets] {
  if {[$net getName] ni $change_nets && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 640 -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(PICTURE)
