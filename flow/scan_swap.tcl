# ====================================================================
# scan_swap.tcl  Flip-flops to scan flip-flops
# ====================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# Clock gates take the scan enable on their test input. Their pins must
# share one root behind buffers and inverters, and the scan flops join
# the net of one such pin, which has the enable's own polarity.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set roots {}
set enable_net NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    set enable_net $net
    set root [tree_root $net]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 530 "Clock gates read [llength $roots] nets on their test input, not one scan enable."
}

# ------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------

# The test port keeps its plain flip-flops
set excluded {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      lappend excluded [$inst getName]
    }
  }
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Each flop is made anew under its own name with the twin master. Until
# the chains are stitched, the scan input reads the data input's net, so
# the flop behaves the same in either mode and no path is added.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact $excluded $name] >= 0} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCD] connect [dict get $connections D]
  [$inst findITerm SCE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 531 "Swapped $swapped flip-flops for scan flip-flops, [llength $excluded] kept out,\
 scan enable [$enable_net getName]."
