# ====================================================================
# eco_netlist.tcl  Spare cells connected by the change list
# ====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

set rows {}
set list_file [open $::env(ECO_CHANGE_LIST)]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    utl::error FLW 700 "Change list row not of four fields: $line"
  }
  lappend rows $line
}
close $list_file

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# Every net that a moved pin leaves or joins is rerouted, so both are
# recorded. Spares and their tie nets keep their dont-touch marks, which
# are cleared only while a pin is moved.
set touched [dict create]
set lost [dict create]
set added_nets {}
foreach row $rows {
  lassign $row inst_name pin_name before after
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "Change list names no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "Instance $inst_name has no pin $pin_name."
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
  if {$old_name ne $before} {
    utl::error FLW 703 "$inst_name/$pin_name is on $old_name, not on $before."
  }
  set new_net [$block findNet $after]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block $after]
    lappend added_nets $after
  }
  set marked {}
  foreach object [list $inst $old_net $new_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set touched $old_name 1
    dict set lost $old_name 1
  }
  $iterm connect $new_net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set touched $after 1
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Each net made by the change has one driver and at least one load, and
# a net that loses its last load leaves its driver's output open
foreach name $added_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 704 "New net $name has $drivers driver(s) and $loads load(s)."
  }
}

set opened {}
dict for {name value} $touched {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend opened "[$inst getName] [[$iterm getMTerm] getName]"
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# ------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------

# A net that loses a pin is routed anew. A net that only gains one keeps
# its wires, and the router adds the branch to the new pin, so that a
# clock net with a trunk on Metal5 keeps it.
set kept_wires {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $lost $name]} {
    odb::dbWire_destroy $wire
    $net setWireOrdered 0
  } else {
    lappend kept_wires $name
  }
}
set kept_file [open $::env(RESULTS_DIR)/6_0_eco_kept_wires.txt w]
puts $kept_file [join [lsort $kept_wires] "\n"]
close $kept_file

set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
set open_file [open $::env(RESULTS_DIR)/6_0_eco_opened.txt w]
puts $open_file [join $opened "\n"]
close $open_file
puts "ECO-NETLIST [llength $rows] pin moves, [dict size $touched] nets to route, [llength $added_nets] new, [llength $kept_wires] keep their wires, [llength $opened] outputs left open"

write_db $::env(RESULTS_DIR)/6_0_eco_netlist.odb
write_def $::env(RESULTS_DIR)/6_0_eco_netlist.def
