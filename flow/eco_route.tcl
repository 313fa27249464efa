# ====================================================================
# eco_route.tcl  Routing of the change nets alone
# ====================================================================

# A scratch session from the DEF. The router moves neighbouring wires
# and clock trunks of any net it loads, so every net outside the change
# is held as special wiring here, and only the change nets' routes are
# taken from this session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_netlist.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set change_nets [dict create]
set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach name [split [string trim [read $nets_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 710 "Change net $name is not in the design."
  }
  dict set change_nets $name 1
}
close $nets_file

# ------------------------------------------------------------------
# Fill out of the way
# ------------------------------------------------------------------

# Metal fill is drawn again on every layer that the change reaches
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

set held 0
set held_shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $change_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net "ROUTED"]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$via eq "NULL"} {
        odb::dbSBox_create $special_wire [$shape getVia] $center_x $center_y "NONE"
      } else {
        odb::dbSBox_create $special_wire $via $center_x $center_y "NONE"
      }
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] "NONE"
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO-ROUTE $held nets held with $held_shapes shapes, $fill_count fill shapes removed"

# ------------------------------------------------------------------
# Change nets
# ------------------------------------------------------------------

# Metal5 and above are frozen, so the change routes on Metal1 to Metal4.
# The detailed router's top layer stays at Metal5, since it routes anew
# any net with wire above its top layer, and a clock net that keeps its
# wires has its trunk there.
set change_list [lmap name [dict keys $change_nets] {$block findNet $name}]
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_net_routing -layers Metal1-Metal4 $change_list
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -bridge_antennas \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Routes of the change nets
# ------------------------------------------------------------------

# The held wiring has served as obstacles and is dropped, so the DEF
# written here carries the change nets' routes alone
foreach net [$block getNets] {
  if {[dict exists $change_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $::env(RESULTS_DIR)/6_0_eco_routed.def
