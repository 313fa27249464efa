# ====================================================================
# cts_repair.tcl  Timing repair behind the clock trees
# ====================================================================

# The constraints are read again with the tree built, so that port
# budgets count from the propagated clocks. Reading them makes the
# clocks ideal again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A clock gate that drives registers without a buffer of the tree gets
# one, since a clock of a few registers can be left without a tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [$load getName]]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
      break
    }
  }
}

source $::env(DESIGN_DIR)/scan_enable_tree.tcl

# The builder leaves a few gated branches behind the rest. Where the
# layout tool can even out a built tree by skew alone, the tool settings
# name that step, and it runs before any repair.
if {[info exists ::env(CTS_SKEW_TCL)] && $::env(CTS_SKEW_TCL) ne ""} {
  source $::env(CTS_SKEW_TCL)
}

# ------------------------------------------------------------------
# clk_core balance
# ------------------------------------------------------------------

# The builder balances the branches behind clock gates coarsely. A
# gate's registers, or a few of them far from the rest, ended 0.2 ns
# after every other sink, and the registers and lockup latches at the
# east edge ended first. The extremes are evened out here on the
# placement estimate, before any repair. A late branch moves up to a net
# nearer the root, and an early branch gets a buffer ahead of it. A step
# is kept only if the skew, or the count of sinks at its ends, falls.
set ::balance_skew   $::env(CLOCK_BALANCE_SKEW)
set ::balance_steps  $::env(CLOCK_BALANCE_STEPS)
set ::balance_gain   0.08
set ::balance_fanout 8
set ::balance_cell   sg13g2_buf_2
set ::balance_count  0

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Tree cells that may move or take a buffer: the builder's buffers and
# the clock gates, never the trunks
proc balance_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    return ""
  }
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return gate
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sink_insertion {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$fall < $rise} {
    return [expr {$rise - $::balance_period / 2.0}]
  }
  return $rise
}

# Arrival of every sink, and the low and high arrival below each tree
# cell that may change
proc balance_measure {} {
  set ::balance_low [dict create]
  set ::balance_high [dict create]
  set ::balance_arrivals {}
  foreach iterm $::balance_sinks {
    set arrival [sink_insertion [get_pins [$iterm getName]]]
    lappend ::balance_arrivals [list $arrival $iterm]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set inst [net_driver $net]
      if {$inst eq "NULL" || [balance_cell $inst] eq ""} {
        break
      }
      set name [$inst getName]
      if {![dict exists $::balance_low $name] || $arrival < [dict get $::balance_low $name]} {
        dict set ::balance_low $name $arrival
      }
      if {![dict exists $::balance_high $name] || $arrival > [dict get $::balance_high $name]} {
        dict set ::balance_high $name $arrival
      }
      set net [[clock_input $inst] getNet]
    }
  }
  set ::balance_arrivals [lsort -real -index 0 $::balance_arrivals]
  return [list [lindex $::balance_arrivals 0 0] [lindex $::balance_arrivals end 0]]
}

# Tree cells above a sink, nearest first
proc sink_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [net_driver $net]
    if {$inst eq "NULL" || [balance_cell $inst] eq ""} {
      break
    }
    lappend path $inst
    set net [[clock_input $inst] getNet]
  }
  return $path
}

# Moves a cell onto a net up to three levels up, past buffers only.
# Returns the step that undoes it, or nothing where no net up there has
# room for another load.
proc move_up {inst} {
  set input [clock_input $inst]
  set net [$input getNet]
  if {[net_loads $net] < 2} {
    return ""
  }
  set upper $net
  for {set level 0} {$level < 3} {incr level} {
    set parent [net_driver $upper]
    if {$parent eq "NULL" || [balance_cell $parent] ne "buffer"} {
      return ""
    }
    set upper [[clock_input $parent] getNet]
    if {$upper eq "NULL" || [$upper isDoNotTouch]} {
      return ""
    }
    if {[net_loads $upper] < $::balance_fanout} {
      $input disconnect
      $input connect $upper
      return [list move $input $net]
    }
  }
  return ""
}

proc delay_ahead {inst} {
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set name clkbal_[incr ::balance_count]
  set buffer [insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins [$input getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  return [list delay $input $net $buffer]
}

proc balance_undo {step} {
  lassign $step kind input net buffer
  if {$kind eq "move"} {
    $input disconnect
    $input connect $net
    return
  }
  set new_net [$input getNet]
  $input disconnect
  $input connect $net
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

# Sinks within 20 ps of the given extremes
proc balance_tail {low high} {
  set count 0
  foreach entry $::balance_arrivals {
    set arrival [lindex $entry 0]
    if {$arrival < $low + 0.02 || $arrival > $high - 0.02} {
      incr count
    }
  }
  return $count
}

proc balance_tried {inst kind} {
  return [dict exists $::balance_tried "[$inst getName] $kind"]
}

proc balance_clock {clock_name} {
  set block [ord::get_db_block]
  set ::balance_period [get_property [get_clocks $clock_name] period]
  set ::balance_sinks {}
  foreach pin [get_pins [all_registers -clock $clock_name -clock_pins]] {
    lappend ::balance_sinks [sta::sta_to_db_pin $pin]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]
          && [lsearch -exact $::balance_sinks $iterm] < 0} {
        lappend ::balance_sinks $iterm
      }
    }
  }
  set ::balance_tried [dict create]
  lassign [balance_measure] low high
  utl::info FLW 600 [format "Balance of %s: %d sinks, %.3f to %.3f ns, skew %.3f ns." \
    $clock_name [llength $::balance_sinks] $low $high [expr {$high - $low}]]

  for {set step 0} {$step < $::balance_steps} {incr step} {
    set skew [expr {$high - $low}]
    if {$skew <= $::balance_skew} {
      break
    }
    set middle [lindex $::balance_arrivals [expr {[llength $::balance_arrivals] / 2}] 0]
    set late [expr {$high - $middle >= $middle - $low}]
    set candidates {}
    foreach side [expr {$late ? {late early} : {early late}}] {
      if {$side eq "late"} {
        set sink [lindex $::balance_arrivals end 1]
      } else {
        set sink [lindex $::balance_arrivals 0 1]
      }
      foreach inst [lreverse [sink_path $sink]] {
        set name [$inst getName]
        if {$side eq "late" && ![balance_tried $inst move]
            && [dict get $::balance_low $name] - $::balance_gain > $low} {
          lappend candidates [list move $inst]
        }
        if {$side eq "early" && ![balance_tried $inst delay]
            && [dict get $::balance_high $name] + $::balance_gain < $high} {
          lappend candidates [list delay $inst]
        }
      }
    }
    set tail [balance_tail $low $high]
    set kept 0
    foreach candidate $candidates {
      lassign $candidate kind inst
      if {$kind eq "move"} {
        set undo [move_up $inst]
      } else {
        set undo [delay_ahead $inst]
      }
      if {$undo eq ""} {
        dict set ::balance_tried "[$inst getName] $kind" 1
        continue
      }
      estimate_parasitics -placement
      lassign [balance_measure] new_low new_high
      set new_tail [balance_tail $low $high]
      if {$new_high - $new_low < $skew - 0.002
          || ($new_high - $new_low <= $skew + 0.0005 && $new_tail < $tail)} {
        utl::info FLW 601 [format "Balance step %d: %s %s, skew %.3f ns (%.3f to %.3f)." \
          $step $kind [$inst getName] [expr {$new_high - $new_low}] $new_low $new_high]
        set low $new_low
        set high $new_high
        set kept 1
        break
      }
      balance_undo $undo
      dict set ::balance_tried "[$inst getName] $kind" 1
    }
    if {!$kept} {
      estimate_parasitics -placement
      lassign [balance_measure] low high
      if {[llength $candidates] == 0} {
        break
      }
    }
  }
  estimate_parasitics -placement
  lassign [balance_measure] low high
  utl::info FLW 602 [format "Balance of %s: %d steps, %.3f to %.3f ns, skew %.3f ns." \
    $clock_name $step $low $high [expr {$high - $low}]]
}

estimate_parasitics -placement
balance_clock clk_core
detailed_placement

estimate_parasitics -placement
repair_timing_helper

# The functional constraints hold the scan enable low, which leaves the
# links of the scan chains untimed. Their hold is repaired once with
# every scan flop's enable held high instead, on the functional clocks.
# Links between clocks pass lockup latches and stay false for hold.
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_enables [get_pins [$inst getName]/SCE]
  }
}
set_case_analysis 1 $scan_enables
repair_timing_helper -hold
unset_case_analysis $scan_enables

detailed_placement

# Hold in the shift and BIST modes, with func in view
source $::env(DESIGN_DIR)/mode_hold.tcl
source $::env(DESIGN_DIR)/obs_taps.tcl
check_placement -verbose

set ::stage_name 4_cts
source $::env(DESIGN_DIR)/stage_report.tcl
