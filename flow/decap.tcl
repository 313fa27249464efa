# ====================================================================
# decap.tcl  Decap cells ahead of detailed routing
# ====================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------
# Keep-outs at the macro pin edges
# ------------------------------------------------------------------

# The hold cells of the repair on the detailed routes gather at the
# SRAM inputs, so a band in front of each macro's signal pins gets no
# decap at all
set depth [ord::microns_to_dbu $::env(DECAP_PIN_EDGE_KEEPOUT)]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins_x0 {}
  set pins_x1 {}
  set pins_y0 {}
  set pins_y1 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pins_x0 [$pin xMin]
    lappend pins_x1 [$pin xMax]
    lappend pins_y0 [$pin yMin]
    lappend pins_y1 [$pin yMax]
  }
  set x0 [tcl::mathfunc::min {*}$pins_x0]
  set x1 [tcl::mathfunc::max {*}$pins_x1]
  set y0 [tcl::mathfunc::min {*}$pins_y0]
  set y1 [tcl::mathfunc::max {*}$pins_y1]

  set box [$inst getBBox]
  set edges [list \
    south [expr {$y0 - [$box yMin]}] [list [expr {$x0 - $depth}] [expr {[$box yMin] - $depth}] [expr {$x1 + $depth}] [$box yMin]] \
    north [expr {[$box yMax] - $y1}] [list [expr {$x0 - $depth}] [$box yMax] [expr {$x1 + $depth}] [expr {[$box yMax] + $depth}]] \
    west  [expr {$x0 - [$box xMin]}] [list [expr {[$box xMin] - $depth}] [expr {$y0 - $depth}] [$box xMin] [expr {$y1 + $depth}]] \
    east  [expr {[$box xMax] - $x1}] [list [$box xMax] [expr {$y0 - $depth}] [expr {[$box xMax] + $depth}] [expr {$y1 + $depth}]]]
  set nearest ""
  foreach {side distance region} $edges {
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $side
      set nearest_distance $distance
      set nearest_region $region
    }
  }
  lappend keepouts $nearest_region
  utl::info FLW 590 "Decap keep-out at the $nearest pin edge of [$inst getName]."
}

# The placement check takes no spacer cell under a placement blockage,
# the density blockages of the channels and mouths included, so decap
# keeps out of them as the fill cells do
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------
# Occupied parts of each row
# ------------------------------------------------------------------

set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# ------------------------------------------------------------------
# Decap in the gaps
# ------------------------------------------------------------------

# Every gap keeps a share of its sites free, split between its two
# ends, where a resized or added cell beside the logic lands first, so
# the legalizer of the later repairs has no cause to move a decap cell.
# The cells stay PLACED as the fill cells are, because the placement
# check fails firm cells under the density blockages of the channels.
set masters {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 591 "Decap cell $name is not in the libraries."
  }
  lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
set free_percent $::env(DECAP_FREE_PERCENT)
set free_sites $::env(DECAP_FREE_SITES)

set placed [dict create]
set count 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set row_start [$row_box xMin]
  set row_end [$row_box xMax]
  set y [$row_box yMin]
  set top [$row_box yMax]
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [dict get $occupied $y]
  }
  foreach region $keepouts {
    lassign $region x0 y0 x1 y1
    if {$y0 < $top && $y1 > $y} {
      lappend spans [list $x0 $x1]
    }
  }
  lappend spans [list $row_end $row_end]

  set x $row_start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$end <= $x} {
      continue
    }
    set gap [expr {(min($start, $row_end) - $x) / $site}]
    set reserve [expr {max($free_sites, int(ceil($gap * $free_percent / 100.0)))}]
    set left [expr {$x + ($reserve / 2) * $site}]
    set room [expr {($gap - $reserve) * $site}]
    foreach master $masters {
      set width [$master getWidth]
      while {$room >= $width} {
        set inst [odb::dbInst_create $block $master "DECAP_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        dict incr placed [$master getName]
        incr count
        incr left $width
        incr room -$width
      }
    }
    set x [expr {$row_start + (min($end, $row_end) - $row_start + $site - 1) / $site * $site}]
  }
}

global_connect

dict for {name number} $placed {
  utl::info FLW 592 "Decap cells placed: $number $name."
}
check_placement
