# ====================================================================
# ir_drop_grid.tcl  Static drop per rail from the supply pads
# ====================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block    [ord::get_db_block]
set supply   $::env(SUPPLY_VOLTS)
set scale    $::env(IR_SCALE)
set limit    $::env(IR_LIMIT_PCT)
set feed     $::env(IR_FEED)
set out_dir  $::env(IR_OUT)
set failures 0
set estimates {}

proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Layout state
# ------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  lappend estimates "the layout is placed but not routed"
}

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# The supply reaches the core only through the core supply pads. A feed
# is each part of the rail's top-layer wiring that lies on such a pad.
# A pad that no wire of its rail reaches feeds nothing, unless the
# nearest grid point stands in for it (IR_FEED = nearest).
set core [$block getCoreArea]

proc top_layer {net} {
  set top ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        set top $layer
      }
    }
  }
  return $top
}

proc core_edge_point {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$::core xMin]} {
    set x [$box xMax]
  } elseif {$x > [$::core xMax]} {
    set x [$box xMin]
  } elseif {$y < [$::core yMin]} {
    set y [$box yMax]
  } else {
    set y [$box yMin]
  }
  return [list [um $x] [um $y]]
}

proc write_feeds {net_name pad_master file} {
  set net [$::block findNet $net_name]
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::supply}]
  set layer [top_layer $net]
  set wires {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set channel [open $file w]
  set joined 0
  set pads 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} continue
    incr pads
    set box [$inst getBBox]
    set squares 0
    foreach wire $wires {
      lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
      set x0 [expr {max($wire_x0, [$box xMin])}]
      set y0 [expr {max($wire_y0, [$box yMin])}]
      set x1 [expr {min($wire_x1, [$box xMax])}]
      set y1 [expr {min($wire_y1, [$box yMax])}]
      if {$x1 <= $x0 || $y1 <= $y0} continue

      # Source files take squares, so the overlap is tiled by them
      set side [expr {min($x1 - $x0, $y1 - $y0)}]
      for {set x $x0} {$x < $x1} {incr x $side} {
        for {set y $y0} {$y < $y1} {incr y $side} {
          set square [list [um [expr {min($x + $side / 2, $x1)}]] [um [expr {min($y + $side / 2, $y1)}]] [um $side]]
          puts $channel [format "%.3f,%.3f,%.3f,%g" {*}$square $volts]
          lappend ::squares($net_name,[$inst getName]) $square
          incr squares
        }
      }
  }
    if {$squares > 0} {
      incr joined
    } elseif {$::feed eq "nearest"} {
      lassign [core_edge_point $box] x y
      puts $channel [format "%.3f,%.3f,1.000,%g" $x $y $volts]
      lappend ::squares($net_name,[$inst getName]) [list $x $y 1.0]
      puts "feed $net_name [$inst getName]: no [$layer getName] wire on the pad, nearest grid point used"
    } else {
      puts "feed $net_name [$inst getName]: no [$layer getName] wire of $net_name on the pad"
    }
  }
  close $channel
  puts "feed $net_name: $joined of $pads pads ($pad_master) joined on [$layer getName]"
  return [list $joined $pads [$layer getName]]
}

# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------

set instance_of {}
set decap_cells 0
foreach inst [$block getInsts] {
  dict set instance_of [string map {\\ {}} [$inst getName]] $inst
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    incr decap_cells
  }
}

# Pads draw their own current from their own rings, so they are left out
proc read_load {table} {
  set channel [open $table r]
  gets $channel header
  set power_column [lsearch -exact [split $header \t] total_w]
  if {$power_column < 0} {
    close $channel
    return -code error "no total_w column in $table"
  }
  set power {}
  set total 0.0
  set unknown 0
  set decap_watts 0.0
  set decap_costed 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
      close $channel
      return -code error "unreadable power of $name in $table"
    }
    if {![dict exists $::instance_of $name]} {
      incr unknown
      continue
    }
    set master [[dict get $::instance_of $name] getMaster]
    if {[string match PAD* [$master getType]]} continue
    dict set power $name $watts
    set total [expr {$total + $watts}]
    if {[string match sg13g2_decap* [$master getName]] && $watts > 0.0} {
      set decap_watts [expr {$decap_watts + $watts}]
      incr decap_costed
    }
  }
  close $channel
  if {$unknown > 0} {
    return -code error "$unknown instances of $table are not in the layout"
  }
  if {$total <= 0.0} {
    return -code error "no power in $table"
  }

  # The decap cells' leakage is part of every load
  if {$decap_costed < $::decap_cells} {
    return -code error "[expr {$::decap_cells - $decap_costed}] of the layout's $::decap_cells decap cells\
      have no leakage in $table"
  }
  return [list $total $power $decap_watts]
}

proc apply_load {power} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $::scale}]
  }
}

# ------------------------------------------------------------------
# Current of each pad
# ------------------------------------------------------------------

# Every grid node on the top layer inside a pad's feed squares is held
# at the supply, so the current of a pad is all that leaves those nodes
proc pad_currents {net_name layer em_file} {
  set current {}
  foreach key [lsort [array names ::squares $net_name,*]] {
    dict set current [lindex [split $key ,] 1] 0.0
  }

  set channel [open $em_file r]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 ne $layer && $layer1 ne $layer} continue
    set fed0 [expr {$layer0 eq $layer ? [feeding_pad $net_name $x0 $y0] : ""}]
    set fed1 [expr {$layer1 eq $layer ? [feeding_pad $net_name $x1 $y1] : ""}]
    if {$fed0 eq $fed1} continue
    foreach pad [list $fed0 $fed1] {
      if {$pad ne ""} {
        dict set current $pad [expr {[dict get $current $pad] + abs($amps)}]
      }
    }
  }
  close $channel
  return $current
}

proc feeding_pad {net_name x y} {
  foreach key [array names ::squares $net_name,*] {
    foreach square $::squares($key) {
      lassign $square center_x center_y side
      if {abs($x - $center_x) <= $side / 2.0 && abs($y - $center_y) <= $side / 2.0} {
        return [lindex [split $key ,] 1]
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Powers at the drop's corner
# ------------------------------------------------------------------

file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set loads {}
foreach {load table} $::env(IR_LOADS) {
  if {![file exists $table]} {
    puts [format "IR_LOAD  %-8s cannot be computed: no power table %s  FAIL" $load $table]
    incr failures
    continue
  }
  if {[catch {read_load $table} result]} {
    puts [format "IR_LOAD  %-8s cannot be computed: %s  FAIL" $load $result]
    incr failures
    continue
  }
  dict set loads $load $result
  puts [format "IR_LOAD  %-8s %7.2f mW at %s, pads left out, decap leakage %.4f mW in %d cells" $load \
    [expr {[lindex $result 0] * 1e3}] $::env(IR_CORNER) [expr {[lindex $result 2] * 1e3}] $decap_cells]
}

set larger ""
dict for {load record} $loads {
  if {$larger eq "" || [lindex $record 0] > [lindex [dict get $loads $larger] 0]} {
    set larger $load
  }
}
if {[dict size $loads] == [llength $::env(IR_LOADS)] / 2} {
  set larger_watts [lindex [dict get $loads $larger] 0]
  puts [format "IR_LOAD  larger: %s, so the drop is judged at %.2f x %.2f mW = %.2f mW" $larger $scale \
    [expr {$larger_watts * 1e3}] [expr {$scale * $larger_watts * 1e3}]]
} else {
  set larger ""
}

# ------------------------------------------------------------------
# Feeds
# ------------------------------------------------------------------

set rails {}
foreach {net_name pad_master} $::env(IR_PADS) {
  set feeds [file join $out_dir feeds_$net_name.loc]
  lassign [write_feeds $net_name $pad_master $feeds] joined pads layer
  if {$joined < $pads} {
    if {$feed eq "nearest"} {
      lappend estimates "[expr {$pads - $joined}] $net_name pads are fed at the nearest grid point"
    } else {
      puts "FAIL  $net_name: [expr {$pads - $joined}] of $pads core supply pads are not joined to the grid"
      incr failures
    }
  }
  if {$joined > 0 || $feed eq "nearest"} {
    lappend rails $net_name $layer $feeds
  }
}

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

# Every load is solved and judged. The larger one is the specification's
# case, and its pad currents are given.
dict for {load record} $loads {
  lassign $record load_watts power
  apply_load $power
  foreach {net_name layer feeds} $rails {
    set em_file [file join $out_dir current_${load}_$net_name.csv]
    set analysis [list analyze_power_grid -net $net_name -vsrc $feeds \
      -voltage_file [file join $out_dir voltage_${load}_$net_name.csv]]
    if {$load eq $larger} {
      lappend analysis -enable_em -em_outfile $em_file
    }
    if {[catch {tee -variable report -quiet $analysis} error]} {
      puts [format "IR_DROP %-8s %-3s  cannot run: %s  FAIL" $load $net_name $error]
      incr failures
      continue
    }
    if {![regexp {Worstcase IR drop: *(\S+) V} $report -> drop]} {
      puts [format "IR_DROP %-8s %-3s  cannot run: no drop in the report  FAIL" $load $net_name]
      incr failures
      continue
    }
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "IR_DROP %-8s %-3s  %.2f x %6.2f mW  drop %5.2f mV  %5.2f %%  limit %.2f %%  %s" \
      $load $net_name $scale [expr {$load_watts * 1e3}] [expr {$drop * 1e3}] $percent $limit $verdict]
    if {$load ne $larger} continue

    # The pads together must carry the whole load current
    set current [pad_currents $net_name $layer $em_file]
    set load_amps [expr {$scale * $load_watts / $::supply}]
    set pad_amps 0.0
    dict for {pad amps} $current {
      set pad_amps [expr {$pad_amps + $amps}]
      puts [format "IR_PAD  %-8s %-3s  %-26s %6.2f mA" $load $net_name [string map {\\ {}} $pad] [expr {$amps * 1e3}]]
    }
    set error_pct [expr {100.0 * abs($pad_amps - $load_amps) / $load_amps}]
    puts [format "IR_PAD  %-8s %-3s  all pads %.2f mA, load %.2f mA, %.1f %% apart" $load $net_name \
      [expr {$pad_amps * 1e3}] [expr {$load_amps * 1e3}] $error_pct]
    if {$error_pct > 2.0} {
      puts [format "IR_PAD  %-8s %-3s  pad currents do not add up to the load  FAIL" $load $net_name]
      incr failures
    }
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach estimate $estimates {
  puts "estimate: $estimate"
}
if {$failures > 0} {
  puts "IR_DROP FAIL  $failures failures"
  exit 1
}
if {[llength $estimates] > 0} {
  puts "IR_DROP NOT JUDGED  the figures above rest on estimates of the layout"
  exit 1
}
puts "IR_DROP PASS"
exit 0
