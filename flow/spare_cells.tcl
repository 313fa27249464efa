# ====================================================================
# spare_cells.tcl  Spare cell clusters for metal-only changes
# ====================================================================

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_prefix $::env(SPARE_PREFIX)
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set dense_pitch [ord::microns_to_dbu $::env(SPARE_DENSE_PITCH)]
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]

set core [$spare_block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------

# The buffer matches the strongest leaf driver of the clock trees, so
# that a change can clock the cluster's flip-flops through it
set cluster_cells {
  flop0  sg13g2_dfrbp_1
  flop1  sg13g2_dfrbp_1
  clkbuf sg13g2_buf_8
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  aoi21  sg13g2_a21oi_1
  oai21  sg13g2_o21ai_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  inv    sg13g2_inv_1
}

# Liberty's fanout limit of 8 holds on tie nets as well, so a cluster
# takes as many tie cells as its input pins need
set tie_master [$spare_db findMaster sg13g2_tielo]
set tie_fanout 8

set input_count 0
foreach {suffix master_name} $cluster_cells {
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 610 "Spare cell master $master_name not found."
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_count
    }
  }
}
set ties_per_cluster [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]

# ------------------------------------------------------------------
# Macro rows and cell bands
# ------------------------------------------------------------------

# Macros that share a lower and upper edge with another form a row, and
# rows whose halos lie within one cell row of each other stand back to
# back. A macro alone, such as the pulse store, is only a keep-out.
set ::spare_keepouts {}
set spans [dict create]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  dict lappend spans "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
}

set site [[lindex [$spare_block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set macro_rows {}
foreach span [lsort -integer -index 0 [dict keys $spans]] {
  set columns [dict get $spans $span]
  if {[llength $columns] < 2} {
    continue
  }
  lassign $span y0 y1
  set y0 [expr {$y0 - $halo_y}]
  set y1 [expr {$y1 + $halo_y}]
  if {[llength $macro_rows] > 0 && $y0 - [lindex $macro_rows end 1] < $row_height} {
    lset macro_rows end 1 $y1
    lset macro_rows end 2 [concat [lindex $macro_rows end 2] $columns]
  } else {
    lappend macro_rows [list $y0 $y1 $columns]
  }
}

# Bands lie between the macro rows and the core edges. One with macro
# rows on both sides holds the decoder or the correlator and is dense.
set bands {}
set floor $core_y0
set below 0
foreach row $macro_rows {
  lassign $row y0 y1
  if {$y0 - $floor > 4 * $row_height} {
    lappend bands [list $floor $y0 $below 1]
  }
  set floor $y1
  set below 1
}
if {$core_y1 - $floor > 4 * $row_height} {
  lappend bands [list $floor $core_y1 $below 0]
}

# ------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------

# A dense band takes columns at most the dense pitch apart. A coarse
# band takes the fewest columns that keep every site within the reach,
# with the rows that the band's height needs.
set width [expr {$core_x1 - $core_x0}]
set points {}
foreach band $bands {
  lassign $band y0 y1 below above
  set height [expr {$y1 - $y0}]
  if {$below && $above} {
    set columns [expr {int(ceil(double($width) / $dense_pitch))}]
    set pitch [expr {double($width) / $columns}]
    set rows [expr {int(ceil($height / (2.0 * ($reach - $pitch / 2.0))))}]
    set kind dense
  } else {
    set rows [expr {int(ceil($height / (2.0 * $reach)))}]
    set pitch_limit [expr {2.0 * ($reach - $height / (2.0 * $rows))}]
    set columns [expr {int(ceil($width / $pitch_limit))}]
    set pitch [expr {double($width) / $columns}]
    set kind coarse
  }
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$core_x0 + $pitch * ($i + 0.5)}] \
        [expr {$y0 + $height * ($j + 0.5) / $rows}]]
    }
  }
  utl::info FLW 611 [format "Spare band %.1f to %.1f um, %s: %d x %d clusters, pitch %.1f um." \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $kind $columns $rows \
    [ord::dbu_to_microns [expr {round($pitch)}]]]
}

# ------------------------------------------------------------------
# Cluster layout
# ------------------------------------------------------------------

# Two cell rows, the widest cells first, each to the shorter row, and
# the tie cells last
set layout {}
foreach {suffix master_name} $cluster_cells {
  lappend layout [list $suffix [$spare_db findMaster $master_name]]
}
for {set k 0} {$k < $ties_per_cluster} {incr k} {
  lappend layout [list tie$k $tie_master]
}
set row_width {0 0}
set cluster_layout {}
foreach entry $layout {
  set master [lindex $entry 1]
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lappend cluster_layout [list {*}$entry $row [lindex $row_width $row]]
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set ::spare_size [list [tcl::mathfunc::max {*}$row_width] [expr {2 * $row_height}]]
set ::spare_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Nearest lower left corner to a cluster centre that keeps the whole
# cluster in the core and clear of every macro halo
proc spare_spot {x y} {
  lassign $::spare_size width height
  lassign $::spare_area x0 y0 x1 y1
  set x [expr {$x - $width / 2.0}]
  set y [expr {$y - $height / 2.0}]
  for {set round 0} {$round < 4} {incr round} {
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y [expr {min(max($y, $y0), $y1 - $height)}]
    set moved 0
    foreach box $::spare_keepouts {
      lassign $box bx0 by0 bx1 by1
      set bx0 [expr {$bx0 - $width}]
      set by0 [expr {$by0 - $height}]
      if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
        continue
      }
      set best {}
      foreach {nx ny} [list $bx0 $y $bx1 $y $x $by0 $x $by1] {
        if {$nx < $x0 || $nx > $x1 - $width || $ny < $y0 || $ny > $y1 - $height} {
          continue
        }
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best - x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# ------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------

# Every input is tied low. The flip-flops are held in reset with no
# clock edge, so their output is a known 0 from power-up until a change
# connects them.
set cluster 0
set spares {}
set centres {}
set by_master [dict create]
set top_row [expr {($core_y1 - $core_y0) / $row_height - 2}]
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
  lassign [spare_spot {*}$point] x y
  set row_index [expr {min(int(round(($y - $core_y0) / double($row_height))), $top_row)}]
  set base_y [expr {$core_y0 + $row_index * $row_height}]
  set base_x [expr {$core_x0 + int(round(($x - $core_x0) / double($site_width))) * $site_width}]
  set name [format "%sc%02d" $spare_prefix $cluster]

  set members {}
  foreach entry $cluster_layout {
    lassign $entry suffix master row offset
    set inst [odb::dbInst_create $spare_block $master ${name}_$suffix]
    $inst setOrient [expr {($row_index + $row) % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$base_x + $offset}] [expr {$base_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    dict incr by_master [$master getName]
    lappend members $inst
  }

  set tie_nets {}
  foreach inst $members {
    if {[$inst getMaster] eq $tie_master} {
      set net [odb::dbNet_create $spare_block [$inst getName]_low]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }

  set tied 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect [lindex $tie_nets [expr {$tied / $tie_fanout}]]
        incr tied
      }
    }
  }

  lappend spares {*}$members
  lappend centres [list [expr {$base_x + [lindex $::spare_size 0] / 2}] [expr {$base_y + $row_height}]]
  incr cluster
}
global_connect

# Kept from the repairs only once wired, since a dont_touch cell's pins
# can no longer be connected
foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Distance from every other core cell to its nearest cluster centre,
# for the bands and for the channels of the macro rows
set farthest {band 0 channel 0}
set beyond {band 0 channel 0}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isCore] || [string first $spare_prefix [$inst getName]] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest Inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  set area channel
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
      set area band
    }
  }
  dict set farthest $area [expr {max([dict get $farthest $area], $nearest)}]
  if {$nearest > $reach} {
    dict incr beyond $area
  }
}

set total 0
set counts {}
dict for {master count} $by_master {
  lappend counts "$count $master"
  incr total $count
}
utl::info FLW 612 "Spare cells: $total in $cluster clusters ([join $counts {, }])."
foreach area {band channel} {
  utl::info FLW 613 [format "Farthest %s cell %.0f um from a cluster, %d beyond the reach of %s um." \
    $area [ord::dbu_to_microns [dict get $farthest $area]] [dict get $beyond $area] $::env(SPARE_REACH)]
}
