# ====================================================================
# scan_order.tcl  Scan chain file of a layout
# ====================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set def $::env(SCAN_DEF)
set path $::env(SCAN_CHAINS)
set block [load_layout $def]

# A chain that does not trace gives no file
set problems [trace_chains $block]
foreach problem $problems {
  puts "FAIL  $problem"
}
if {[llength $problems] > 0} {
  exit 1
}

# ------------------------------------------------------------------
# Cells in shift order
# ------------------------------------------------------------------

# A lockup latch is listed after the register that feeds it, with the
# level of its clock at which it is open
set chain_lines {}
set cell_lines {}
for {set k 0} {$k < $chain_count} {incr k} {
  set position 0
  set latch_count 0
  foreach inst $chain($k) {
    foreach latch $lockups($inst) {
      incr latch_count
      lassign [clock_of [$latch findITerm GATE_N]] clock phase
      set level [expr {$phase eq "rise" ? "low" : "high"}]
      lappend cell_lines [format "%-9s %-6d %-9d %-9s %-5s %s" lockup $k $position $clock $level \
        [plain_name $latch]]
    }
    incr position
    lassign $domain($inst) clock edge
    lappend cell_lines [format "%-9s %-6d %-9d %-9s %-5s %s" register $k $position $clock $edge \
      [plain_name $inst]]
  }
  set scan_out [lindex [pads_driven_by [lindex $chain($k) end]] 0]
  lappend chain_lines [format "%-9s %-6d %-12s %-14s %-7d %d" chain $k "smp_d\[$k\]" \
    [expr {$scan_out eq "" ? "none" : $scan_out}] $position $latch_count]
  puts [format "chain %d  %4d registers  %d lockup latches" $k $position $latch_count]
}

# ------------------------------------------------------------------
# File
# ------------------------------------------------------------------

set file [open $path.part w]
puts $file "# [string repeat = 68]"
puts $file "# [file tail $path]  Scan chains of wantage_pex in shift order"
puts $file "# [string repeat = 68]"
puts $file "# Generator  scripts/scan_order.tcl"
puts $file "# Layout     [file tail $def]"
puts $file "#"
puts $file "# A chain line gives the scan-in and scan-out ports, the number of"
puts $file "# registers, which is the shift length, and the number of lockup"
puts $file "# latches. Register and lockup lines follow in shift order from scan"
puts $file "# in to scan out. A register takes its scan input at the clock edge"
puts $file "# given. A lockup latch sits after the register at the position given"
puts $file "# and is open while its clock is at the level given, so it adds no"
puts $file "# shift cycle."
puts $file ""
puts $file [format "# %-7s %-6s %-12s %-14s %-7s %s" kind chain scan_in scan_out length lockups]
puts $file [join $chain_lines \n]
puts $file ""
puts $file [format "# %-7s %-6s %-9s %-9s %-5s %s" kind chain position clock edge instance]
puts $file [join $cell_lines \n]
close $file
file rename -force $path.part $path
puts "chain file $path"
