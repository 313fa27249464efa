# ====================================================================
# decap_count.tcl  Decap cells, capacitance and utilization of a DEF
# ====================================================================

foreach lef $::env(DECAP_LEFS) {
  read_lef $lef
}
read_def $::env(DECAP_DEF)
set block [ord::get_db_block]

# Capacitance and leakage of each cell at the typical corner
set capacitance {}
set leakage {}
set channel [open $::env(DECAP_TABLE) r]
gets $channel header
set cap_column [lsearch -exact $header ramp_fF]
set leak_column [lsearch -exact $header leak_nW]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "typ"} {
    dict set capacitance [lindex $line 1] [lindex $line $cap_column]
    dict set leakage [lindex $line 1] [lindex $line $leak_column]
  }
}
close $channel

# ------------------------------------------------------------------
# Count and area
# ------------------------------------------------------------------

proc um2 {inst} {
  set box [$inst getBBox]
  return [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

set counts {}
set cell_area 0.0
set macro_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $inst]}]
  } elseif {[string match sg13g2_decap* $name]} {
    dict incr counts $name
    set decap_area [expr {$decap_area + [um2 $inst]}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* $name]} {
    set cell_area [expr {$cell_area + [um2 $inst]}]
  }
}

set total_ff 0.0
set total_nw 0.0
dict for {name count} $counts {
  if {![dict exists $capacitance $name]} {
    puts "DECAP ERROR: no capacitance of $name in $::env(DECAP_TABLE)"
    exit 1
  }
  set total_ff [expr {$total_ff + $count * [dict get $capacitance $name]}]
  set total_nw [expr {$total_nw + $count * [dict get $leakage $name]}]
  puts [format "DECAP %-16s %7d cells  %8.1f pF" $name $count [expr {$count * [dict get $capacitance $name] / 1e3}]]
}
puts [format "DECAP total %.3f nF, leakage %.1f uW at 1.20 V, 25 C" [expr {$total_ff / 1e6}] [expr {$total_nw / 1e3}]]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "DECAP utilization %.1f%% (cells %.0f um2 and macros %.0f um2 over the core), %.1f%% with decap (%.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area + $decap_area) / $core_area}] $decap_area]
