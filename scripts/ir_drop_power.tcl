# ====================================================================
# ir_drop_power.tcl  Instance power of one supply load
# ====================================================================

set load $::env(POWER_LOAD)
set activity $::env(POWER_ACTIVITY)
if {![file readable $activity]} {
  puts "ERROR: no activity for the $load load: $activity"
  exit 1
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The sign-off's extraction where it exists, the layout's own wires
# where they are routed, and placement estimates before routing
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF $::env(POWER_SPEF)"
} else {
  source $::env(RC_SETUP)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# March C- on every macro at once
# ------------------------------------------------------------------

# Every cycle of the run is one access of each macro through its BIST
# port, five reads and five writes for each word. The timer takes the
# enables of a macro's energy table as independent, so the writes and
# the reads are costed in two passes and averaged.
proc bist_power {} {
  read_vcd -scope $::env(POWER_VCD_SCOPE) $::activity

  set macros [get_cells -filter "ref_name=~RM_IHPSG13_*"]
  if {[llength $macros] != 11} {
    puts "ERROR: [llength $macros] SRAM macros in the layout, 11 expected"
    exit 1
  }
  set pins {}
  foreach name {A_BIST_EN A_BIST_MEN A_MEN A_WEN A_REN A_BIST_WEN A_BIST_REN} {
    dict set pins $name [get_pins -of_objects $macros -filter "name==$name"]
  }

  set_power_activity -pins [concat [dict get $pins A_BIST_EN] [dict get $pins A_BIST_MEN]] -activity 0 -duty 1
  set_power_activity -pins [concat [dict get $pins A_MEN] [dict get $pins A_WEN] [dict get $pins A_REN]] \
    -activity 0 -duty 0

  set power {}
  foreach {pass write_duty read_duty} {write 1 0 read 0 1} {
    set_power_activity -pins [dict get $pins A_BIST_WEN] -activity 0 -duty $write_duty
    set_power_activity -pins [dict get $pins A_BIST_REN] -activity 0 -duty $read_duty
    foreach inst [sta::network_leaf_instances] {
      set name [string map {\\ {}} [get_full_name $inst]]
      dict lappend power $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
  }
  dict for {name watts} $power {
    dict set power $name [expr {([lindex $watts 0] + [lindex $watts 1]) / 2.0}]
  }
  return $power
}

# ------------------------------------------------------------------
# Dense-garble workload
# ------------------------------------------------------------------

# The testbench's workload run, as the sign-off's simulation recorded
# it: transitions per second and the fraction of time high for every
# pin and port, named with dots for the hierarchy and the pin
proc workload_power {} {
  set channel [open $::activity r]
  set recorded {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
      dict set recorded [subst -nocommands -novariables $key] [list $density $duty]
    }
  }
  close $channel
  if {[dict size $recorded] == 0} {
    puts "ERROR: no pin activity in $::activity"
    exit 1
  }

  # The command takes transitions per unit of time as set for commands
  set per_unit [sta::time_ui_sta 1.0]
  set annotated 0
  foreach {objects option} [list [get_pins *] -pins [all_inputs] -input_ports] {
    foreach object $objects {
      set key [string map {\\ {} / .} [get_full_name $object]]
      if {![dict exists $recorded $key]} continue
      lassign [dict get $recorded $key] density duty
      set_power_activity $option $object -density [expr {$density * $per_unit}] -duty $duty
      incr annotated
    }
  }
  puts "workload load  $annotated of [dict size $recorded] recorded activities annotated"
  if {$annotated < 0.99 * [dict size $recorded]} {
    puts "ERROR: the recorded activities do not match the layout's netlist"
    exit 1
  }

  set power {}
  foreach inst [sta::network_leaf_instances] {
    dict set power [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
  return $power
}

switch $load {
  bist     { set power [bist_power] }
  workload { set power [workload_power] }
  default  { puts "ERROR: unknown load $load"; exit 1 }
}

# ------------------------------------------------------------------
# Decap leakage
# ------------------------------------------------------------------

# Each decap cell draws the static current that the decap deck measured
# at this corner, in place of the timing view's figure. A layout with
# decap cells and no measurement for them is not costed.
set decap_masters {}
foreach inst [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[string match sg13g2_decap* [$master getName]]} {
    dict lappend decap_masters [$master getName] [string map {\\ {}} [get_full_name $inst]]
  }
}
set decap_watts 0.0
set decap_view_watts 0.0
if {[dict size $decap_masters] > 0} {
  set measured {}
  set table [expr {[info exists ::env(DECAP_LEAKAGE)] ? $::env(DECAP_LEAKAGE) : ""}]
  if {[file readable $table]} {
    set channel [open $table r]
    gets $channel header
    set watts_column [lsearch -exact $header leak_nW]
    while {[gets $channel line] >= 0} {
      if {[lindex $line 0] eq $::env(DECAP_CORNER)} {
        dict set measured [lindex $line 1] [expr {[lindex $line $watts_column] * 1e-9}]
      }
    }
    close $channel
  }
  dict for {cell names} $decap_masters {
    if {![dict exists $measured $cell]} {
      puts "ERROR: no leakage of $cell at the $::env(DECAP_CORNER) corner in the decap table '$table'"
      exit 1
    }
    foreach name $names {
      set decap_view_watts [expr {$decap_view_watts + [dict get $power $name]}]
      dict set power $name [dict get $measured $cell]
      set decap_watts [expr {$decap_watts + [dict get $measured $cell]}]
    }
  }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\ttotal_w"
set totals {all 0.0 macros 0.0 pads 0.0}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set watts [dict get $power $name]
  dict set totals all [expr {[dict get $totals all] + $watts}]
  if {[$master isBlock]} {
    dict set totals macros [expr {[dict get $totals macros] + $watts}]
  } elseif {[$master isPad]} {
    dict set totals pads [expr {[dict get $totals pads] + $watts}]
  }
  puts $table "$name\t[$master getName]\t$watts"
}
close $table

set milliwatts {}
dict for {part watts} $totals {
  dict set milliwatts $part [expr {$watts * 1e3}]
}
puts [format "LOAD_POWER %-8s %7.2f mW at %s  (macros %.2f, pads %.2f, other cells %.2f mW)" $load \
  [dict get $milliwatts all] $::env(POWER_CORNER) [dict get $milliwatts macros] [dict get $milliwatts pads] \
  [expr {[dict get $milliwatts all] - [dict get $milliwatts macros] - [dict get $milliwatts pads]}]]
puts [format "LOAD_POWER %-8s decap leakage %.4f mW in %d cells (timing views %.4f mW)" $load \
  [expr {$decap_watts * 1e3}] [llength [concat {*}[dict values $decap_masters]]] [expr {$decap_view_watts * 1e3}]]
puts "LOAD_POWER $load  parasitics: $parasitics"
puts "LOAD_POWER $load  activity: $activity"
