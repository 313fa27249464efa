# ====================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ====================================================================

# The flow sources hooks inside a procedure, and the procedures below
# read these arrays
global domain place_x place_y dbu

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# A register's domain is the clock pad behind its clock pin and the edge
# that reaches the pin through buffers, inverters and clock gates. The
# third item is the net nearest the pin that is in phase with the pad,
# which a lockup latch after the register takes as its enable.
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  set visited {}
  while {$net ne "NULL"} {
    lappend visited $net $inversions
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        incr inversions
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_IOPadIn {
        set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        foreach {candidate count} $visited {
          if {($inversions - $count) % 2 == 0} {
            return [list $port $edge $candidate]
          }
        }
      }
      default {
        return {}
      }
    }
  }
  return {}
}

set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 560 "No clock pad found behind [$inst getName]."
  }
  lassign $clock port edge phase_net
  set domain($inst) "$port $edge"
  set in_phase($inst) $phase_net
  lassign [$inst getLocation] x y
  set place_x($inst) $x
  set place_y($inst) $y
  lappend registers $inst
}

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# Chain k enters on smp_d[k] at the rising-edge register that captures
# that pad, and leaves on rpt_data[k] from the register that drives it.
# Both are found through the buffers and inverter pairs that placement
# may have added.
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 561 "No pad on port $port."
}

proc loads_through_buffers {net} {
  set found {}
  set frontier [list $net 0]
  while {[llength $frontier] > 0} {
    set next {}
    foreach {net inversions} $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
          sg13g2_buf_* {
            lappend next [[$inst findITerm X] getNet] $inversions
          }
          sg13g2_inv_* {
            lappend next [[$inst findITerm Y] getNet] [expr {1 - $inversions}]
          }
          default {
            if {$inversions == 0} {
              lappend found $iterm
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc driver_through_buffers {net} {
  set inversions 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {}
      sg13g2_inv_* {
        incr inversions
      }
      default {
        return [expr {$inversions % 2 ? "" : $inst}]
      }
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chain_count 8
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in($k) [[[pad_of "smp_d\[$k\]"] findITerm p2c] getNet]
  set captures {}
  foreach iterm [loads_through_buffers $scan_in($k)] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($inst)]
        && [lindex $domain($inst) 1] eq "rise"} {
      lappend captures $inst
    }
  }
  set head($k) [lindex $captures 0]
  set tail($k) [driver_through_buffers [[[pad_of "rpt_data\[$k\]"] findITerm c2p] getNet]]
  if {[llength $captures] != 1 || ![info exists domain($tail($k))]} {
    utl::error FLW 562 "Chain $k needs one rising-edge capture register of smp_d\[$k\]\
      and a scan register driving rpt_data\[$k\]."
  }
  set fixed($head($k)) $k
  set fixed($tail($k)) $k
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Both stages of a synchroniser or reset synchroniser form one unit,
# first stage then last, so that no lockup latch ever follows a first
# stage. Every other register is a unit of its own.
foreach inst $registers {
  if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix]} {
    set last_stage($prefix) $inst
  }
}
set units {}
foreach inst $registers {
  set name [$inst getName]
  if {[info exists fixed($inst)] || [regexp {\.stage2\$} $name]} {
    continue
  }
  if {[regexp {^(.*)\.stage1\$} $name -> prefix]} {
    if {![info exists last_stage($prefix)] || $domain($last_stage($prefix)) ne $domain($inst)} {
      utl::error FLW 563 "First stage $name has no last stage in its domain."
    }
    lappend units [list $inst $last_stage($prefix)]
  } else {
    lappend units [list $inst]
  }
}

set in_units [expr {2 * $chain_count}]
foreach unit $units {
  incr in_units [llength $unit]
}
if {$in_units != [llength $registers]} {
  utl::error FLW 564 "[expr {[llength $registers] - $in_units}] registers are in no unit,\
    such as a last stage without its first."
}

proc size_of {unit} {
  return [llength $unit]
}

proc domain_of {unit} {
  return $::domain([lindex $unit 0])
}

proc y_of {unit} {
  return $::place_y([lindex $unit 0])
}

# ------------------------------------------------------------------
# Shares of the chains
# ------------------------------------------------------------------

set total [llength $registers]
for {set k 0} {$k < $chain_count} {incr k} {
  set target($k) [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}

# Registers of the chain ends' own domain join a chain next to its head
# or its tail, whichever end is nearer, and need no lockup latch there.
# All other domains form one stream that is cut into a middle piece for
# each chain.
set end_domain $domain($head(0))
set near_head {}
set near_tail {}
set middle {}
foreach unit $units {
  if {[domain_of $unit] ne $end_domain} {
    lappend middle $unit
    continue
  }
  set inst [lindex $unit 0]
  set to_head Inf
  set to_tail Inf
  for {set k 0} {$k < $chain_count} {incr k} {
    set to_head [expr {min($to_head, abs($place_x($inst) - $place_x($head($k)))
                                     + abs($place_y($inst) - $place_y($head($k))))}]
    set to_tail [expr {min($to_tail, abs($place_x($inst) - $place_x($tail($k)))
                                     + abs($place_y($inst) - $place_y($tail($k))))}]
  }
  if {$to_head <= $to_tail} {
    lappend near_head $unit
  } else {
    lappend near_tail $unit
  }
}

# Pieces are cut from south to north and given to the chains in the
# order of their ends' height. A unit of two that meets a cut goes whole
# into the earlier piece, and the next piece is one register shorter.
proc cut_pieces {units sizes} {
  set pieces {}
  set carry 0
  foreach size [lrange $sizes 0 end-1] {
    set piece {}
    set count 0
    while {$count < $size - $carry && [llength $units] > 0} {
      set units [lassign $units unit]
      lappend piece $unit
      incr count [size_of $unit]
    }
    set carry [expr {$count - ($size - $carry)}]
    lappend pieces $piece
  }
  lappend pieces $units
  return $pieces
}

proc by_height {units} {
  return [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} $units]
}

proc register_count {units} {
  set count 0
  foreach unit $units {
    incr count [size_of $unit]
  }
  return $count
}

proc even_sizes {count parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {$count / $parts + ($i < $count % $parts)}]
  }
  return $sizes
}

set head_heights {}
set tail_heights {}
set end_heights {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend head_heights $place_y($head($k))
  lappend tail_heights $place_y($tail($k))
  lappend end_heights [expr {($place_y($head($k)) + $place_y($tail($k))) / 2.0}]
}

set pieces [cut_pieces [by_height $near_head] [even_sizes [register_count $near_head] $chain_count]]
foreach k [lsort -real -indices $head_heights] piece $pieces {
  set head_piece($k) $piece
}
set pieces [cut_pieces [by_height $near_tail] [even_sizes [register_count $near_tail] $chain_count]]
foreach k [lsort -real -indices $tail_heights] piece $pieces {
  set tail_piece($k) $piece
}

# The stream takes the domains in the order of their mean height, each
# sorted by height, so that each piece is a band of the core.
set by_domain {}
foreach unit $middle {
  dict lappend by_domain [domain_of $unit] $unit
}
set domain_heights {}
dict for {name members} $by_domain {
  set sum 0.0
  foreach unit $members {
    set sum [expr {$sum + [y_of $unit]}]
  }
  lappend domain_heights [list $name [expr {$sum / [llength $members]}]]
}
set stream {}
foreach entry [lsort -real -index 1 $domain_heights] {
  lappend stream {*}[by_height [dict get $by_domain [lindex $entry 0]]]
}
set middle_order [lsort -real -indices $end_heights]
set middle_sizes {}
foreach k $middle_order {
  lappend middle_sizes [expr {$target($k) - 2 - [register_count $head_piece($k)]
                              - [register_count $tail_piece($k)]}]
}
foreach k $middle_order piece [cut_pieces $stream $middle_sizes] {
  set middle_piece($k) $piece
}

# ------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------

# Each run of one domain is swept in columns from west to east, down one
# column and up the next. The column width follows the run's density.
proc sweep_columns {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs $::place_x([lindex $unit 0])
    lappend ys $::place_y([lindex $unit 0])
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(5.0 * $::dbu, sqrt(3.0 * $width * $height / [llength $units]))}]
  set west [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set index [expr {int(($x - $west) / $column)}]
    lappend keyed [list [expr {$index * 100000000 + ($index % 2 ? -$y : $y)}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc domain_runs {units} {
  set runs {}
  set run {}
  set current ""
  foreach unit $units {
    if {[domain_of $unit] ne $current && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set current [domain_of $unit]
    lappend run $unit
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

for {set k 0} {$k < $chain_count} {incr k} {
  set order($k) [list $head($k)]
  set pieces [concat $head_piece($k) $middle_piece($k) $tail_piece($k)]
  foreach run [domain_runs $pieces] {
    foreach unit [sweep_columns $run] {
      lappend order($k) {*}$unit
    }
  }
  lappend order($k) $tail($k)
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# A lockup latch follows the last register before every change of clock
# or edge. It is transparent while the source clock is low, so it holds
# the old bit through the high phase, in which a later clock may still
# capture it. A falling-edge register after it samples just as the latch
# opens and relies on the latch's delay for hold, which the shift mode's
# timing covers. Between two falling-edge domains the latch takes the
# inverted phase instead.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set latches 0
set scan_length 0
for {set k 0} {$k < $chain_count} {incr k} {
  set source_net $scan_in($k)
  set previous ""
  set lockups($k) 0
  foreach inst $order($k) {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      incr lockups($k)
      set name "scan_lockup_${k}_$lockups($k)"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm Q] connect $latch_net
      if {[lindex $domain($previous) 1] eq "fall" && [lindex $domain($inst) 1] eq "fall"} {
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      } else {
        [$latch findITerm GATE_N] connect $in_phase($previous)
      }
      foreach cell [list $latch $tie] {
        $cell setLocation $place_x($previous) $place_y($previous)
        $cell setPlacementStatus PLACED
      }
      set source_net $latch_net
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source_net
    if {$previous ne ""} {
      incr scan_length [expr {abs($place_x($inst) - $place_x($previous))
                              + abs($place_y($inst) - $place_y($previous))}]
    }
    set source_net [output_net $inst]
    set previous $inst
  }
}
global_connect

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set runs {}
  set run_domain ""
  foreach inst $order($k) {
    if {$domain($inst) ne $run_domain} {
      set run_domain $domain($inst)
      lappend runs [list $run_domain 0]
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  }
  set summary [join [lmap run $runs {format "%s %d" [lindex $run 0] [lindex $run 1]}] ", "]
  utl::info FLW 565 "Chain $k: [llength $order($k)] registers, $lockups($k) lockup latches ($summary)."
  lappend lengths [llength $order($k)]
}
utl::info FLW 566 [format "%d chains of %d to %d registers, %d lockup latches,\
  %.0f um of scan links between registers." \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches \
  [expr {double($scan_length) / $dbu}]]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source_env_var_if_exists SPARE_CELLS_TCL
