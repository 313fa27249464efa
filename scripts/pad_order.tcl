# ====================================================================
# pad_order.tcl  Pad order file of a layout
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PAD_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc gcd {a b} {
  set a [expr {abs($a)}]
  set b [expr {abs($b)}]
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# ------------------------------------------------------------------
# Pad cells, corners and bond pads
# ------------------------------------------------------------------

set pads {}
set corners {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  } elseif {$master eq "sg13g2_Corner"} {
    lappend corners $inst
  }
}
if {[llength $corners] != 4} {
  fail "[llength $corners] corner cells, expected 4"
}

# ------------------------------------------------------------------
# Rows between the corners
# ------------------------------------------------------------------

# The pads of the west and east sides run along y, those of the north
# and south sides along x, each row from the inner edge of one corner
# cell to the inner edge of the next
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_start(x) [$die xMin]
set row_end(x) [$die xMax]
set row_start(y) [$die yMin]
set row_end(y) [$die yMax]
foreach corner $corners {
  set box [$corner getBBox]
  if {[$box xMax] < $centre_x} {
    set row_start(x) [expr {max($row_start(x), [$box xMax])}]
  } else {
    set row_end(x) [expr {min($row_end(x), [$box xMin])}]
  }
  if {[$box yMax] < $centre_y} {
    set row_start(y) [expr {max($row_start(y), [$box yMax])}]
  } else {
    set row_end(y) [expr {min($row_end(y), [$box yMin])}]
  }
}

# ------------------------------------------------------------------
# Side and place of each pad
# ------------------------------------------------------------------

set pitch 0
foreach pad $pads {
  set box [$pad getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  set along [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
  set place($pad) [list $side $axis $along]
  lappend along_of($side) $along
}
foreach side [array names along_of] {
  set first [lindex $along_of($side) 0]
  foreach along $along_of($side) {
    set pitch [gcd $pitch [expr {$along - $first}]]
  }
}
if {$pitch == 0} {
  fail "no pad pitch, fewer than two pads on every side"
}

# Slot 0 starts half the spare row length past the corner, as the pad
# ring places it. The start is rounded to 1 um there, so the slot is
# rounded here.
foreach axis {x y} {
  set length($axis) [expr {$row_end($axis) - $row_start($axis)}]
  set slots($axis) [expr {$length($axis) / $pitch}]
  set margin($axis) [expr {($length($axis) - $slots($axis) * $pitch) / 2.0}]
}
if {$slots(x) != $slots(y)} {
  fail "$slots(x) slots along x, $slots(y) along y"
}

set lines {}
foreach pad $pads {
  lassign $place($pad) side axis along
  set offset [expr {($along - $row_start($axis) - $margin($axis)) / double($pitch)}]
  set slot [expr {round($offset)}]
  if {abs($offset - $slot) * $pitch > [$block getDbUnitsPerMicron] || $slot < 0 || $slot >= $slots($axis)} {
    fail "[$pad getName] lies off the slots of the $side side"
  }
  if {[info exists taken($side,$slot)]} {
    fail "[$pad getName] and $taken($side,$slot) share slot $slot of the $side side"
  }
  set taken($side,$slot) [$pad getName]

  # The bond pad's net names the port or the supply. A signal pad must
  # sit on the same net.
  set bond [$block findInst IO_BOND_[$pad getName]]
  if {$bond eq "NULL"} {
    fail "[$pad getName] has no bond pad"
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    fail "bond pad of [$pad getName] is not connected"
  }
  set pad_pin [$pad findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
    fail "[$pad getName] and its bond pad lie on different nets"
  }
  set bterms [$net getBTerms]
  set name [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : [$net getName]}]

  set box [$bond getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set side_rank [lsearch {west north east south} $side]
  lappend lines [list $side_rank $slot \
    [format "%-7s %-5d %-21s %-15s %9.3f %9.3f" $side $slot [[$pad getMaster] getName] $name $x $y]]
}

# ------------------------------------------------------------------
# File
# ------------------------------------------------------------------

set path $::env(PAD_FILE)
set file [open $path w]
puts $file "# [string repeat = 68]"
puts $file "# [file tail [file rootname $path]]  Pad order of wantage_pex"
puts $file "# [string repeat = 68]"
puts $file "# Generator  scripts/pad_order.tcl"
puts $file "# Layout     [file tail $::env(PAD_DEF)]"
puts $file [format "# Slots      %d a side at a pitch of %.3f um" $slots(x) [microns $pitch]]
puts $file "#"
puts $file "# One pad a line, west, north, east and south, each side in slot"
puts $file "# order. Slots count from the south end of the west and east sides"
puts $file "# and from the west end of the north and south sides. A slot not"
puts $file "# listed holds I/O filler. The net is the signal port or the supply"
puts $file "# of the pad, and the bond pad centre is in um from the lower left"
puts $file "# corner of the die."
puts $file ""
puts $file [format "# %-5s %-5s %-21s %-15s %9s %9s" side slot cell net bond_x bond_y]
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $lines]] {
  puts $file [lindex $entry 2]
}
close $file
puts "pad order  [llength $lines] pads  $path"
