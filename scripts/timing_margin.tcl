# ====================================================================
# timing_margin.tcl  Slack margins of one mode at one corner
# ====================================================================

foreach name {LAYOUT_DEF CORNER_SPEF MARGIN_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "TIMING_MARGIN ERROR: $name names no readable file"
    exit 1
  }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    puts "TIMING_MARGIN ERROR: cannot read $file"
    exit 1
  }
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set mode   $::env(MODE)
set corner $::env(CORNER)
set margin $::env(MARGIN_NS)

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

# The mode's SDC holds the 5% early and late derates and the clock
# uncertainty, so nothing is added here
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF goes in after the SDC, so that the output loads reach the
# reduced models of the nets
read_spef $::env(CORNER_SPEF)
set_cmd_units -time ns

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  puts "TIMING_MARGIN ERROR: no parasitic annotation report"
  exit 1
}

# ------------------------------------------------------------------
# Endpoint kinds
# ------------------------------------------------------------------

set latches {}
foreach cell [all_registers -level_sensitive] {
  dict set latches [get_full_name $cell] 1
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  if {[dict exists $::latches [get_full_name $inst]]} {
    return latch
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return macro
  }
  return register
}

# ------------------------------------------------------------------
# Worst slack and near misses
# ------------------------------------------------------------------

# One path to each endpoint, the worst over every clock and group
proc scan_ends {side} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
    dict set worst $name [list $slack [endpoint_kind $pin] $end]
  }
  return $worst
}

proc summarize {side ends} {
  set summary {}
  set near 0
  set near_latch 0
  dict for {name record} $ends {
    lassign $record slack kind end
    if {$slack < $::margin} {
      if {$kind eq "latch"} {
        incr near_latch
      } else {
        incr near
      }
    }
    set groups [expr {$side eq "min" ? [list hold hold_$kind] : [list $kind]}]
    foreach group $groups {
      if {![dict exists $summary $group] || $slack < [lindex [dict get $summary $group] 0]} {
        dict set summary $group [list $slack $kind [get_full_name [get_property $end startpoint]] $name \
          [$end check_role]]
      }
    }
  }
  dict set summary near $near
  dict set summary near_latch $near_latch
  return $summary
}

set setup [summarize max [scan_ends max]]
set hold  [summarize min [scan_ends min]]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc slack_of {summary group} {
  if {![dict exists $summary $group]} {
    return "-"
  }
  return [format %.3f [lindex [dict get $summary $group] 0]]
}

puts "TIMING_MARGIN parasitics $::env(CORNER_SPEF), $unannotated nets unannotated"
puts [format "TIMING_ROW %-8s %-5s %9s %9s %9s %9s %9s %11d %11d %11d" $mode $corner \
  [slack_of $setup register] [slack_of $setup macro] [slack_of $setup port] [slack_of $setup latch] \
  [slack_of $hold hold] [dict get $setup near] [dict get $hold near] [dict get $setup near_latch]]

foreach {summary group label} [list $setup register "setup to flip-flops" $setup macro "setup to macro pins" \
                                 $setup port "setup to output ports" $setup latch "setup to latches" \
                                 $hold hold "hold" $hold hold_register "hold to flip-flops" \
                                 $hold hold_macro "hold to macro pins" $hold hold_port "hold to output ports" \
                                 $hold hold_latch "hold to latches"] {
  if {![dict exists $summary $group]} continue
  lassign [dict get $summary $group] slack kind start end role
  puts [format "TIMING_PATH %-8s %-5s %-22s %8.4f  %s -> %s (%s, %s)" $mode $corner $label $slack \
    $start $end $kind $role]
}

# Every endpoint of a non-latch check within the margin, by name
dict for {side summary} [list setup $setup hold $hold] {
  if {[dict get $summary near] == 0} continue
  foreach end [sta::find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
                 -group_path_count 100000000 -endpoint_path_count 1 -slack_max $margin] {
    set kind [endpoint_kind [$end pin]]
    if {$kind eq "latch"} continue
    puts [format "TIMING_NEAR %-8s %-5s %-5s %8.4f  %s -> %s (%s)" $mode $corner $side \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [$end pin]] $kind]
  }
}

# ------------------------------------------------------------------
# SRAM read capture and input hold
# ------------------------------------------------------------------

# Worst setup from each macro's DOUT to its capture registers, and worst
# hold at each macro's data inputs, in functional mode
proc worst_check {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin slack]} {
    puts "TIMING_MARGIN ERROR: no path for report_checks $args"
    exit 1
  }
  return [list $slack $pin]
}

if {$mode eq "func"} {
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    set din [get_pins -of_objects $macro -filter "name =~ A_DIN*"]
    lassign [worst_check -from $macro -path_delay max] read_slack read_end
    lassign [worst_check -to $din -path_delay min] hold_slack hold_end
    puts [format "TIMING_SRAM %-8s %-5s %-26s read %8.3f  %-40s input hold %8.3f  %s" $mode $corner \
      [get_full_name $macro] $read_slack $read_end $hold_slack $hold_end]
  }
}

puts "TIMING_MARGIN $mode $corner done"
exit 0
