# ====================================================================
# drt_repair.tcl  Slew and hold repair on the detailed routes
# ====================================================================

# The global-route estimate can read a long wire far too light: a delay
# cell of the hold repair that drives 670 um read 0.46 ns there and
# 1.05 ns in the sign-off extraction. Slew and load are repaired once
# more on the extraction of the detailed routes, and every net whose
# pins were added, removed, moved or resized is routed again. Hold is
# repaired with them, with a margin for the sign-off's fast corner, whose
# extraction reads lower capacitance than the flow's nominal one, and
# with the test modes in view, since a hold delay on a sample bus input
# can break its setup in the shift mode.
source $::env(DESIGN_DIR)/mode_scenes.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [$iterm getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] $entries
  }
  return $pins
}

set pins_before [net_pins]
global_route -start_incremental

# A tie cell drives at most eight pins, so the repairs build trees of
# buffers and inverters behind ties of larger fanout, such as the reset
# pins of the SRAM observation registers. The repair takes those nets as
# constants and fixes no slew on them, while the sign-off timer judged
# 1.13 ns at slow behind single-strength cells (run r31). Every cell of
# such a tree gets the strength of eight.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set tie_tree {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set net [output_net [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
          && ![string match $::env(SPARE_PREFIX)* [$load getName]]} {
        lappend tie_tree $load
        lappend queue $load
      }
    }
  }
}
foreach inst $tie_tree {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind
  replace_cell [$inst getName] sg13g2_${kind}_8
}
utl::info FLW 582 "Tie trees: [llength $tie_tree] buffers and inverters at the strength of eight."

# The test port's mode registers hold every mode by case analysis, so the
# repair reads the nets behind them, the test point selects among them,
# as constants with no slew, while the sign-off timer judges their slew.
# Slew and load are repaired with that case analysis lifted in func, and
# it is set again before the hold repair.
set mode_pins [get_pins {u_core.u_test_port.scan_mode*/Q u_core.u_test_port.bist_run*/Q u_core.u_test_port.bist_fault*/Q}]
unset_case_analysis $mode_pins
repair_design -slew_margin $::env(DRT_SLEW_MARGIN) -cap_margin $::env(DRT_SLEW_MARGIN)
set_case_analysis 0 $mode_pins

repair_timing -hold -hold_margin $::env(DRT_HOLD_MARGIN)
set ::obs_pin_slew $::env(OBS_PIN_SLEW)
source $::env(DESIGN_DIR)/obs_taps.tcl
detailed_placement

set changed {}
dict for {name entries} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
    lappend changed $name
  }
}
foreach name $changed {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 581 "Slew and hold repair on the detailed routes: [llength $changed] nets to route again."

if {[llength $changed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

source $::env(DESIGN_DIR)/drt_report.tcl
