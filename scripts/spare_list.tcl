# ====================================================================
# spare_list.tcl  Spare cell list of a layout
# ====================================================================

set def $::env(SPARE_DEF)
set path $::env(SPARE_LIST)
set prefix $::env(SPARE_PREFIX)

if {![file exists $def]} {
  puts "FAIL  no layout $def"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_lef $db $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  odb::read_lef $db $lef
}
set block [[odb::read_def [$db getTech] $def] getBlock]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# DEF orientations, as a change order names them
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

set lines {}
set clusters {}
set unplaced {}
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $prefix $name] != 0} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr ties
  }
  lassign [$inst getLocation] x y
  if {![regexp {^(.*_c\d+)_} $name -> cluster]} {
    set cluster $name
  }
  if {$cluster ni $clusters} {
    lappend clusters $cluster
  }
  lappend lines [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]]]
}

if {[llength $lines] == 0 || [llength $unplaced] > 0} {
  puts "FAIL  [llength $lines] spare cells, [llength $unplaced] of them unplaced [lrange $unplaced 0 4]"
  exit 1
}

# ------------------------------------------------------------------
# File
# ------------------------------------------------------------------

set file [open $path.part w]
puts $file "# [string repeat = 68]"
puts $file "# [file tail $path]  Spare cells of wantage_pex"
puts $file "# [string repeat = 68]"
puts $file "# Generator  scripts/spare_list.tcl"
puts $file "# Layout     [file tail $def]"
puts $file "#"
puts $file "# [llength $lines] cells in [llength $clusters] clusters, $ties of them tie cells. The"
puts $file "# location is the lower left corner of the cell in um, with its DEF"
puts $file "# orientation. Every input is tied low by the cluster's own tie cells,"
puts $file "# every output is open, and the flip-flops are held in reset with no"
puts $file "# clock."
puts $file ""
puts $file [format "# %-22s %-16s %10s %10s %s" instance cell x y orient]
foreach line [lsort -index 0 $lines] {
  puts $file [format "%-24s %-16s %10.3f %10.3f %s" {*}$line]
}
close $file
file rename -force $path.part $path
puts "spare list $path: [llength $lines] cells in [llength $clusters] clusters, $ties tie cells"
