# ====================================================================
# scan_enable_timing.tcl  Tester timing of the scan capture procedure
# ====================================================================

foreach name {LAYOUT_DEF CORNER_SPEF TESTER_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "TESTER_TIMING ERROR: $name names no readable file"
    exit 1
  }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    puts "TESTER_TIMING ERROR: cannot read $file"
    exit 1
  }
}
foreach name {CORNER NETLIST_SCAN_FLOPS NETLIST_CLOCK_GATES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TESTER_TIMING ERROR: $name is not set"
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

set corner $::env(CORNER)
set failures {}

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------

read_sdc $::env(TESTER_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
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
  puts "TESTER_TIMING ERROR: no parasitic annotation report"
  exit 1
}
puts "TESTER_TIMING $corner parasitics $::env(CORNER_SPEF), $unannotated nets unannotated"

# ------------------------------------------------------------------
# Scan enable loads
# ------------------------------------------------------------------

# The netlist's own counts come in from make and must agree with the
# cells read here, so that a wrong netlist or pin filter cannot pass
set scan_flops  [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
set sce_pins    [get_pins -of_objects [concat $scan_flops $clock_gates] -filter "name == SCE"]

set flop_count [llength $scan_flops]
set gate_count [llength $clock_gates]
set sce_count  [llength $sce_pins]
puts [format "TESTER_TIMING %-5s loads  %d scan flops, %d clock gates, %d SCE pins (netlist %d + %d)" \
  $corner $flop_count $gate_count $sce_count $::env(NETLIST_SCAN_FLOPS) $::env(NETLIST_CLOCK_GATES)]
if {$flop_count != $::env(NETLIST_SCAN_FLOPS) || $gate_count != $::env(NETLIST_CLOCK_GATES)
    || $sce_count != $flop_count + $gate_count || $sce_count == 0} {
  lappend failures "SCE pins do not match the netlist's scan flops and clock gates"
}

set pin_kind {}
foreach pin $sce_pins {
  dict set pin_kind [get_full_name $pin] [expr {[string match sg13g2_slgcp* \
    [get_property [$pin instance] ref_name]] ? "gate" : "flop"}]
}
foreach pin [get_pins -of_objects $clock_gates -filter "name == GATE"] {
  dict set pin_kind [get_full_name $pin] gate_enable
}

# ------------------------------------------------------------------
# Reset loads
# ------------------------------------------------------------------

# A register reset that the constants leave free follows rst_n under
# SCAN, and the release groups must time every one of them. The others
# are tied high, held by wrstn as the tester holds it, or tied low, as
# the spare flip-flops are, which stay in reset until a metal change.
set reset_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*" *] -filter "name == RESET_B"]
set held_count 0
set low_count 0
set live_count 0
foreach pin $reset_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "1"} {
    incr held_count
  } elseif {$value eq "0"} {
    incr low_count
  } else {
    dict set pin_kind [get_full_name $pin] reset
    incr live_count
  }
}
puts [format "TESTER_TIMING %-5s resets %d reset pins, %d held high, %d tied low, %d free" \
  $corner [llength $reset_pins] $held_count $low_count $live_count]

# ------------------------------------------------------------------
# Check groups
# ------------------------------------------------------------------

# Each group is one tester event against one set of edges. The scan
# enable groups start at one edge of shift_wr and must reach every SCE
# pin, and the reset release must reach every free register reset. The
# input groups take every path launched in a tester cycle from another
# pin, and the output groups every path to the strobe. Recovery and
# removal are the setup and hold of a reset pin.
#
#     name               check     edges          paths from
set groups {
  scan_enable_fall   hold      last_load      {-fall_from shift_wr}
  scan_enable_fall   setup     capture        {-fall_from shift_wr}
  scan_enable_rise   hold      capture        {-rise_from shift_wr}
  scan_enable_rise   setup     first_unload   {-rise_from shift_wr}
  setup_inputs       hold      last_load      {-clock setup_cycle}
  setup_inputs       setup     capture        {-clock setup_cycle}
  sample_fall_value  hold      smp_clk_rise   {-clock capture_cycle}
  sample_fall_value  setup     smp_clk_fall   {-clock capture_cycle}
  release_inputs     hold      capture        {-clock release_cycle}
  release_inputs     setup     first_unload   {-clock release_cycle}
  reset_assert       hold      last_load      {-fall_from rst_n}
  reset_assert       setup     first_unload   {-fall_from rst_n}
  reset_release      removal   last_load      {-rise_from rst_n}
  reset_release      recovery  first_unload   {-rise_from rst_n}
  output_strobe      hold      capture        {-strobe}
  output_strobe      setup     last_load      {-strobe}
}

proc path_side {check} {
  return [expr {$check in {setup recovery} ? "max" : "min"}]
}

proc path_ends {check from} {
  set query [list -path_delay [path_side $check] \
               -group_path_count 100000000 -endpoint_path_count 1]
  switch -- [lindex $from 0] {
    -fall_from -
    -rise_from { lappend query [lindex $from 0] [get_ports [lindex $from 1]] }
    -clock     { lappend query -from [get_clocks [lindex $from 1]] }
    -strobe    { lappend query -to [get_clocks strobe] }
  }
  return [find_timing_paths {*}$query]
}

# Worst slack of each group, its path, and its endpoints by kind. A path
# from shift_wr found through a tester cycle's clock is left to the scan
# enable groups, which hold every path from it.
set worst_setup 1e30
set worst_hold  1e30
set timed_inputs {}
set timed_ends {}
set worst_paths {}
foreach {name check edges from} $groups {
  set ends {}
  foreach end [path_ends $check $from] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set start [get_full_name [get_property $end startpoint]]
    if {[lindex $from 0] eq "-clock" && $start eq "shift_wr"} continue
    set pin [get_full_name [$end pin]]
    if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
    set kind other
    if {[dict exists $pin_kind $pin]} {
      set kind [dict get $pin_kind $pin]
      if {$kind eq "flop"} {
        set kind [expr {[[$end target_clk_edge] transition] in {^ rise} ? "rising_flop" : "falling_flop"}]
      }
    }
    dict set ends $pin [list $slack $start $kind [sta::time_sta_ui [$end data_arrival_time]] \
                            [sta::time_sta_ui [$end data_required_time]] [$end pin]]
  }

  set total [dict size $ends]
  if {$total == 0} {
    puts [format "TESTER_TIMING %-5s %-17s %-8s %-12s no timed endpoint" $corner $name $check $edges]
    lappend failures "$name $check: no timed endpoint"
    continue
  }

  set kind_count {}
  set kind_worst {}
  set worst ""
  dict for {pin record} $ends {
    lassign $record slack start kind
    dict set timed_inputs $start $check 1
    dict set timed_ends $pin 1
    dict incr kind_count $kind
    if {![dict exists $kind_worst $kind] || $slack < [dict get $kind_worst $kind]} {
      dict set kind_worst $kind $slack
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [concat $record [list $pin]]
    }
  }

  lassign $worst slack start kind arrival required end_pin end
  puts [format "TESTER_TIMING %-5s %-17s %-8s %-12s %8.3f %5d endpoints  arrival %7.3f required %7.3f  %s -> %s" \
    $corner $name $check $edges $slack $total $arrival $required $start $end]
  if {[string match scan_enable_* $name] || [string match reset_* $name]} {
    set breakdown {}
    foreach kind {rising_flop falling_flop gate reset gate_enable other} {
      if {[dict exists $kind_count $kind]} {
        lappend breakdown [format "%s %d at %.3f" $kind [dict get $kind_count $kind] [dict get $kind_worst $kind]]
      }
    }
    puts [format "TESTER_TIMING %-5s %-17s %-8s %-12s by kind: %s" $corner $name $check $edges [join $breakdown ", "]]
  }
  lappend worst_paths $name $check $from $end_pin

  if {$slack < 0} {
    lappend failures "$name $check: slack $slack ns"
  }
  set sce_timed 0
  foreach kind {rising_flop falling_flop gate} {
    if {[dict exists $kind_count $kind]} {
      incr sce_timed [dict get $kind_count $kind]
    }
  }
  if {[string match scan_enable_* $name] && $sce_timed != $sce_count} {
    lappend failures "$name $check: $sce_timed of $sce_count SCE pins timed"
  }
  if {$name eq "reset_release"} {
    set reset_timed [expr {[dict exists $kind_count reset] ? [dict get $kind_count reset] : 0}]
    if {$reset_timed != $live_count || $live_count == 0} {
      lappend failures "$name $check: $reset_timed of $live_count free reset pins timed"
    }
  }
  if {$name eq "output_strobe" && $total != [llength [all_outputs]]} {
    lappend failures "$name $check: $total of [llength [all_outputs]] outputs timed"
  }
  if {[path_side $check] eq "max"} {
    set worst_setup [expr {min($worst_setup, $slack)}]
  } else {
    set worst_hold [expr {min($worst_hold, $slack)}]
  }
}

# Worst path of each group in full, for the log
foreach {name check from end_pin} $worst_paths {
  puts "\n$name $check"
  set query [list -path_delay [path_side $check] -format full_clock_expanded]
  switch -- [lindex $from 0] {
    -fall_from -
    -rise_from { lappend query [lindex $from 0] [get_ports [lindex $from 1]] }
    -clock     { lappend query -from [get_clocks [lindex $from 1]] }
  }
  report_checks {*}$query -to $end_pin
}

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

# Every pin that the tester moves in a capture must start a setup and a
# hold check
set tester_inputs [get_ports {shift_wr rst_n smp_d[*] az[*] trig mode_c rpt_ready ring_in ring_sync_in}]
set untimed {}
foreach port $tester_inputs {
  set name [get_full_name $port]
  foreach check {setup hold} {
    if {[dict exists $timed_inputs $name $check]} continue
    if {[llength [path_ends $check [list -fall_from $name]]] == 0 &&
        [llength [path_ends $check [list -rise_from $name]]] == 0} {
      lappend untimed "$name ($check)"
    }
  }
}

# A pin with a setup or hold check, or an output, that these pins reach
# and no group times is unconstrained. Pins behind a held input, diodes
# and bond pads have no check and are passed over.
set check_roles {setup hold recovery removal}
set check_ports {}
proc is_check_pin {pin} {
  global check_ports check_roles
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  set cell [get_property [$pin instance] ref_name]
  if {![dict exists $check_ports $cell]} {
    set names {}
    set lib_cell [get_lib_cells -quiet -of_objects [$pin instance]]
    if {$lib_cell ne "" && $lib_cell ne "NULL"} {
      foreach arc_set [$lib_cell timing_arc_sets] {
        if {[$arc_set role] in $check_roles} {
          dict set names [[$arc_set to] name] 1
        }
      }
    }
    dict set check_ports $cell $names
  }
  return [dict exists [dict get $check_ports $cell] [get_property $pin lib_pin_name]]
}

set unconstrained {}
foreach pin [get_fanout -from $tester_inputs -endpoints_only -flat -trace_arcs timing] {
  set name [get_full_name $pin]
  if {![dict exists $timed_ends $name] && [is_check_pin $pin]} {
    dict set unconstrained $name 1
  }
}

puts [format "TESTER_TIMING %-5s coverage  %d of %d tester inputs untimed, %d unconstrained endpoints" \
  $corner [llength $untimed] [llength $tester_inputs] [dict size $unconstrained]]
foreach item [lrange $untimed 0 19] {
  puts "TESTER_TIMING $corner untimed input $item"
}
foreach pin [lrange [dict keys $unconstrained] 0 19] {
  puts "TESTER_TIMING $corner unconstrained $pin"
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] tester inputs without a setup or hold check"
}
if {[dict size $unconstrained] > 0} {
  lappend failures "[dict size $unconstrained] unconstrained endpoints"
}

# Every path of the constraints lies in a group, so the worst of the
# whole design must be the worst of the groups
foreach {side check group_worst} [list max setup $worst_setup min hold $worst_hold] {
  set all [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $all] == 0} {
    lappend failures "no $check path in the design"
    continue
  }
  set slack [get_property [lindex $all 0] slack]
  puts [format "TESTER_TIMING %-5s design    worst %s slack %.3f over all paths, %.3f in the groups" \
    $corner $check $slack $group_worst]
  if {$slack < $group_worst - 1e-6} {
    lappend failures "$check path outside the groups: [get_full_name [get_property [lindex $all 0] startpoint]] -> [get_full_name [[lindex $all 0] pin]] $slack ns"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach failure $failures {
  puts "TESTER_TIMING $corner failed: $failure"
}
puts "TESTER_TIMING $corner [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]"
exit 0
