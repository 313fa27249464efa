# ====================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed layout
# ====================================================================

set failures 0

proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc load_layout {def} {
  if {![file exists $def]} {
    puts "FAIL  no layout $def"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $db $lef
  }
  return [[odb::read_def [$db getTech] $def] getBlock]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers}] \
  "lowest signal layer $::env(MIN_ROUTING_LAYER) within Metal1 to Metal5"
check [expr {$::env(MAX_ROUTING_LAYER) in $signal_layers}] \
  "highest signal layer $::env(MAX_ROUTING_LAYER) within Metal1 to Metal5"

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
check [expr {$halo_x >= 10.0 && $halo_y >= 10.0}] "macro halo $halo_x x $halo_y um, 10 um or more"

# ------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------

# Cells of the synthesised netlist and the macros over the core, before
# scan, buffers and sizing add to it
set block [load_layout $::env(RESULTS_DIR)/2_1_floorplan.def]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 54.0) <= 2.0}] \
  [format "utilization at the floorplan %.1f%% (cells %.0f um2, macros %.0f um2), 52%% to 56%%" \
    $utilization $cell_area $macro_area]

# ------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------

set block [load_layout $::env(RESULTS_DIR)/3_place.def]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
check [expr {abs(($core_x1 - $core_x0) - ($core_y1 - $core_y0)) < 4.0}] \
  [format "core %.2f x %.2f um is square" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
check [expr {$core_x0 - 320.0 >= 60.0 && $core_y0 - 320.0 >= 60.0 \
  && [um [$die xMax]] - 320.0 - $core_x1 >= 60.0 && [um [$die yMax]] - 320.0 - $core_y1 >= 60.0}] \
  "core ring gap of 60 um or more inside the pad ring"

set unplaced 0
set cells {}
set macros {}
set pads {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + [area_of $inst]}]
    }
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "note  placed utilization %.1f%% (cells %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]

# ------------------------------------------------------------------
# Macros, bands and keep-outs
# ------------------------------------------------------------------

set by_key [dict create]
foreach inst $macros {
  if {[regexp {u_(bank|hit)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    dict set by_key $kind$index $inst
  } elseif {[string match *u_pulse* [$inst getName]]} {
    dict set by_key pulse $inst
  }
}
check [expr {[llength $macros] == 11 && [dict size $by_key] == 11}] \
  "11 macros found by name ([llength $macros] blocks)"

# Side of the macro that holds its signal pins, from the pins' shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr south
    } else {
      incr north
    }
  }
  if {$south > 0 && $north == 0} {
    return south
  } elseif {$north > 0 && $south == 0} {
    return north
  }
  return mixed
}

set expected {
  hit0  {R0 south}  hit1  {R0 south}  pulse {R0 south}
  bank0 {MX north}  bank1 {MX north}  bank2 {R0 south}  bank3 {R0 south}
  bank4 {MX north}  bank5 {MX north}  bank6 {R0 south}  bank7 {R0 south}
}
dict for {key want} $expected {
  if {![dict exists $by_key $key]} {
    check 0 "macro $key present"
    continue
  }
  set inst [dict get $by_key $key]
  lassign $want orient side
  check [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}] \
    "$key [$inst getOrient], pins facing [pin_side $inst] (want $orient, $side)"
}

if {[dict size $by_key] == 11} {
  foreach key [dict keys $by_key] {
    set box [[dict get $by_key $key] getBBox]
    set x0($key) [um [$box xMin]]
    set y0($key) [um [$box yMin]]
    set x1($key) [um [$box xMax]]
    set y1($key) [um [$box yMax]]
  }

  # Bands from north to south
  check [expr {$y0(hit0) == $y0(hit1) && $y0(bank0) == $y0(bank1) && $y0(bank2) == $y0(bank3) \
    && $y0(bank4) == $y0(bank5) && $y0(bank6) == $y0(bank7)}] "macro rows level"
  check [expr {$y1(pulse) < $y0(hit0) && $y0(pulse) > $y1(bank0) && $x0(pulse) < $x0(hit1)}] \
    "pulse store in the decoder band, west end"
  check [expr {$y0(hit0) > $y1(bank0) && $y0(bank0) > $y1(bank2) && $y0(bank2) > $y1(bank4) \
    && $y0(bank4) > $y1(bank6)}] "bands in order: hit row, bank pair 1, bank pair 2"
  foreach {upper lower} {bank0 bank2 bank4 bank6} {
    set gap [expr {$y0($upper) - $y1($lower)}]
    check [expr {$gap >= 19.0 && $gap <= 24.0}] [format "%s and %s back to back, %.2f um apart" \
      $upper $lower $gap]
  }

  # Columns and the centre gap
  set west {hit0 bank0 bank2 bank4 bank6}
  set east {hit1 bank1 bank3 bank5 bank7}
  set centre_gap 1e9
  foreach w $west e $east {
    set centre_gap [expr {min($centre_gap, $x0($e) - $x1($w))}]
  }
  check [expr {$centre_gap >= 150.0}] [format "centre gap %.2f um, 150 um or more" $centre_gap]
  puts [format "note  side gaps %.2f um west, %.2f um east" \
    [expr {$x0(bank0) - $core_x0}] [expr {$core_x1 - $x1(bank1)}]]
}

# Keep-outs: no row and no cell within a macro's halo
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] inside the core"
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x * 1000}] \
    [expr {[$box yMin] - $halo_y * 1000}] [expr {[$box xMax] + $halo_x * 1000}] \
    [expr {[$box yMax] + $halo_y * 1000}]]
}

proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set rows_inside 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows_inside
    }
  }
}
set cells_inside 0
foreach inst $cells {
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr cells_inside
    }
  }
}
check [expr {$rows_inside == 0}] "no row within a macro halo ($rows_inside)"
check [expr {$cells_inside == 0}] "no cell within a macro halo ($cells_inside)"

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

# The nearest die edge
proc pad_side {inst} {
  global block
  set die [$block getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

proc port_side {port} {
  if {[string match smp_* $port]} {
    return west
  } elseif {[string match az\\\[* $port] || $port in {trig mode_c}} {
    return north
  } elseif {[string match rpt_* $port]} {
    return east
  }
  return south
}

set kinds [dict create signal 0 sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0]
foreach inst $pads {
  set master [[$inst getMaster] getName]
  if {[dict exists $kinds $master]} {
    dict incr kinds $master
  } else {
    dict incr kinds signal
  }
}
check [expr {[llength $pads] == 81 && [dict get $kinds signal] == 63}] \
  "81 pads: [dict get $kinds signal] signal, [dict get $kinds sg13g2_IOPadVdd] VDD,\
 [dict get $kinds sg13g2_IOPadVss] VSS, [dict get $kinds sg13g2_IOPadIOVdd] IOVDD,\
 [dict get $kinds sg13g2_IOPadIOVss] IOVSS"

# Signal pins on their sides
set wrong {}
set south_pads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      if {[pad_side $inst] ne [port_side $port]} {
        lappend wrong "$port on [pad_side $inst]"
      }
      if {[pad_side $inst] eq "south"} {
        lappend south_pads [list [[$inst getBBox] xMin] $port]
      }
    }
  }
}
check [expr {[llength $wrong] == 0}] "signal pads on their sides [join $wrong {, }]"
set southwest [lmap entry [lrange [lsort -integer -index 0 $south_pads] 0 1] {lindex $entry 1}]
check [expr {[lsort $southwest] eq {clk_core rst_n}}] "clk_core and rst_n at the southwest corner ($southwest)"

# Supply pairs on every side, two on west and east
foreach side {west north east south} {
  set vdd($side) 0
  set vss($side) 0
}
foreach inst $pads {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { incr vdd([pad_side $inst]) }
    sg13g2_IOPadVss { incr vss([pad_side $inst]) }
  }
}
foreach {side pairs} {west 2 north 1 east 2 south 1} {
  check [expr {min($vdd($side), $vss($side)) >= $pairs}] \
    "$side side $vdd($side) VDD and $vss($side) VSS pads, $pairs pairs or more"
}

# A filler or gap on both sides of every supply pad
set abutted {}
foreach inst $pads {
  if {![string match *Vdd [[$inst getMaster] getName]] && ![string match *Vss [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach other $pads {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set touch_x [expr {([$near xMax] == [$box xMin] || [$near xMin] == [$box xMax]) \
      && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
    set touch_y [expr {([$near yMax] == [$box yMin] || [$near yMin] == [$box yMax]) \
      && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
    if {$touch_x || $touch_y} {
      lappend abutted [$inst getName]
    }
  }
}
check [expr {[llength $abutted] == 0}] "no supply pad abuts another pad [join $abutted {, }]"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of cells, macros and pads on its supply net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set want [expr {[string match -nocase io* $pin] ? "IO" : ""}][expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] ne $want} {
      lappend open_pins "[$inst getName]/$pin"
    }
  }
}
check [expr {[llength $open_pins] == 0}] \
  "every supply pin on its supply net, [llength $open_pins] off [join [lrange $open_pins 0 4] {, }]"

# ------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      if {[[$piece cget -shape] isVia]} {
        continue
      }
      if {[[$piece cget -layer] getName] ni $signal_layers} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "signal wires only on Metal1 to Metal5 ($high_wires above)"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# A plain flop is kept out when an exclusion pattern names it, and a
# spare flop is kept out by its prefix, which the patterns hold too
set plain_flops 0
set scan_flops {}
set kept_out 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    continue
  }
  if {![string match sg13g2_df* $master]} {
    continue
  }
  incr plain_flops
  if {[string first $::env(SPARE_PREFIX) $name] == 0} {
    incr spare_flops
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      incr kept_out
      break
    }
  }
}
check [expr {[llength $scan_flops] > 0 && $plain_flops == $kept_out}] \
  "[llength $scan_flops] scan flip-flops, $plain_flops plain ones ($spare_flops spares),\
 all of them kept out ($kept_out)"

# Spare cells by cell, and a clock buffer beside the flops of every
# cluster, because a spare flop can only be clocked through one
set spares [dict create]
set clusters [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {[string first $::env(SPARE_PREFIX) $name] != 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict incr spares $master
  if {![regexp {^(.*_c\d+)_} $name -> cluster]} {
    set cluster $name
  }
  if {[string match sg13g2_df* $master]} {
    dict set clusters $cluster flop 1
  } elseif {[string match sg13g2_buf_* $master]} {
    dict set clusters $cluster buffer 1
  }
}
set unclocked {}
dict for {cluster kinds} $clusters {
  if {[dict exists $kinds flop] && ![dict exists $kinds buffer]} {
    lappend unclocked $cluster
  }
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $spares]]
puts "note  $spare_total spare cells in [dict size $clusters] clusters:\
 [join [lmap {master count} $spares {format "%d %s" $count $master}] {, }]"
check [expr {$spare_flops > 0 && [llength $unclocked] == 0}] \
  "every cluster with spare flip-flops holds a spare buffer [join $unclocked {, }]"

# Every scan enable pin hangs on one tree of buffers and inverters, with
# an even number of inverters on the way
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inverted ? "~[$net getName]" : [$net getName]}]
}

set roots {}
foreach inst $scan_flops {
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL"} {
    set root [tree_root $enable]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
}
check [expr {[llength $roots] == 1 && ![string match ~* [lindex $roots 0]]}] \
  "every scan enable pin on one tree, not inverted ([join $roots {, }])"

# Chains: each scan input is driven, behind buffers, inverter pairs of
# the repairs and lockup latches, by the previous scan flop or by a
# chain input pad
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set net [[$inst findITerm D] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set next [dict create]
set heads {}
foreach inst $scan_flops {
  set source [scan_source [$inst findITerm SCD]]
  if {$source eq ""} {
    continue
  }

  # A scan input may share its net with the data input, at a chain head
  # on its pad and in a chain segment that follows a shift register
  if {[string match sg13g2_IOPad* [[[$block findInst $source] getMaster] getName]]} {
    lappend heads [$inst getName]
  } else {
    dict set next $source [$inst getName]
  }
}
set lengths {}
set on_chains 0
foreach head $heads {
  set length 0
  set inst $head
  while {$inst ne "" && $length <= [llength $scan_flops]} {
    incr length
    set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
  }
  lappend lengths $length
  incr on_chains $length
}
check [expr {$on_chains == [llength $scan_flops]}] \
  "scan chains hold $on_chains of [llength $scan_flops] scan flip-flops"
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
check [expr {[llength $heads] == 8 && $longest > 0 && $longest - $shortest <= 0.01 * $longest}] \
  "[llength $heads] chains from the sample pads, lengths $shortest to $longest, within 1%"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
