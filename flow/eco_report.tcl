# ====================================================================
# eco_report.tcl  Slew and clock arrival of the change
# ====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/pad_parasitics.tcl
read_spef_without_pads $::env(RESULTS_DIR)/6_final.spef
unset_timing_derate

set block [ord::get_db_block]
set slew_limit $::env(ECO_SLEW_LIMIT)

# ------------------------------------------------------------------
# Slew on the change nets
# ------------------------------------------------------------------

# Every pin of every change net, at the slow corner, against the limit
set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set change_nets [split [string trim [read $nets_file]] "\n"]
close $nets_file

set report [open $::env(REPORTS_DIR)/6_eco_change.rpt w]
set over 0
puts $report [format "%-40s %-18s %8s %8s" net driver "slew ns" "wire um"]
foreach name $change_nets {
  set net [$block findNet $name]
  set driver "-"
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
  }
  if {$worst > $slew_limit} {
    incr over
  }
  puts $report [format "%-40s %-18s %8.3f %8.1f" $name $driver $worst $length]
}

# ------------------------------------------------------------------
# New clock sink against the tree
# ------------------------------------------------------------------

# The new sink's insertion delay lies between the earliest and latest
# of the other clk_core register and macro clock pins at each corner
set sink [get_full_name [get_pins $::env(ECO_CLOCK_SINK)]]
set period [get_property [get_clocks clk_core] period]
set others [concat [all_registers -clock clk_core -clock_pins] \
  [get_pins -hierarchical *u_sram/A_CLK] [get_pins -hierarchical *u_sram/A_BIST_CLK]]
set outside 0
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set arrivals {}
  foreach pin $others {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival > 1e8} {
      continue
    }
    # Registers on the falling edge count from that edge
    if {$arrival > $period / 2.0} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    if {[get_full_name $pin] eq $sink} {
      set new_arrival $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {![info exists new_arrival] || $new_arrival < $earliest || $new_arrival > $latest} {
    incr outside
    set new_arrival -1
  }
  puts $report [format "clk_core %-5s new sink %.3f ns, %d other sinks %.3f to %.3f ns" $corner $new_arrival \
    [llength $arrivals] $earliest $latest]
  unset new_arrival
}
close $report

puts "ECO-REPORT [llength $change_nets] change nets, $over over $slew_limit ns of slew, new sink outside the tree's spread at $outside corner(s)"
if {$over > 0 || $outside > 0} {
  error "the change misses its slew limit or its clock spread"
}
