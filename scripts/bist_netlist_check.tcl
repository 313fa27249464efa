# ====================================================================
# bist_netlist_check.tcl  March C- result of the routed netlist
# ====================================================================

package require json

# The sign-off runs the testbench's BIST run on the final netlist from
# three random starts and from all ones. A run with more plusargs, such
# as the case folder of a patched copy, is named with them after a comma. This check reads that result
# and the status words that each run shifted out of the test port.
set signoff_dir [lindex $argv 0]
set layout      [lindex $argv 1]
set run_name    "test=bist"

proc fail {text} {
  puts "BIST_NETLIST FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------

# The newest report whose gate-level simulation ran
set chosen ""
set newest 0
foreach path [glob -nocomplain [file join $signoff_dir * report.json]] {
  set channel [open $path r]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks gatesim status]} continue
  if {[file mtime $path] > $newest} {
    set chosen $path
    set newest [file mtime $path]
    set gatesim [dict get $report checks gatesim]
  }
}
if {$chosen eq ""} {
  fail "no sign-off report under $signoff_dir has run the gate-level simulation"
}
puts "BIST_NETLIST report  $chosen"

if {![file exists $layout]} {
  fail "no final layout $layout"
}
if {[file mtime $layout] > $newest} {
  fail "the report is older than the final layout $layout"
}

set item ""
foreach entry [dict get $gatesim items] {
  set name [dict get $entry name]
  if {$name eq "final/$run_name" || [string match "final/$run_name,*" $name]} {
    set item $entry
  }
}
if {$item eq ""} {
  fail "the report has no item final/$run_name"
}
set run_name [string range [dict get $item name] [string length "final/"] end]

# ------------------------------------------------------------------
# Status words of each start
# ------------------------------------------------------------------

set failures 0
set logs [lsort [glob -nocomplain [file join [file dirname $chosen] gatesim final run.$run_name.*.log]]]
if {[llength $logs] < 4} {
  fail "[llength $logs] run logs of final/$run_name, four expected"
}

# Status 001 is done with no macro failing. Under BIST_FAULT every
# read is compared against the inverted value, so all 11 fail bits
# must be set (fff).
foreach log $logs {
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set start [lindex [split [file tail $log] .] end-1]

  set pass [regexp {\n[^\n]*  BIST done within (\S+) us, status (\S+)} $text -> pass_us pass_status]
  set fault [regexp {\n[^\n]*  BIST_FAULT done within (\S+) us, status (\S+)} $text -> fault_us fault_status]
  set bench [regexp {\nBENCH PASS\s*\n} $text]
  if {!$pass || !$fault} {
    puts [format "BIST_NETLIST final %-6s  no BIST status in the log  FAIL" $start]
    incr failures
    continue
  }

  set ok [expr {$pass_status eq "001" && $fault_status eq "fff" && $bench}]
  if {!$ok} {
    incr failures
  }
  puts [format "BIST_NETLIST final %-6s  BIST status %s in %s us, BIST_FAULT status %s, bench %s  %s" \
    $start $pass_status $pass_us $fault_status [expr {$bench ? "pass" : "fail"}] [expr {$ok ? "pass" : "FAIL"}]]
}

if {[dict get $item status] ne "pass"} {
  puts "BIST_NETLIST sign-off item final/$run_name: [dict get $item text]"
  incr failures
}
if {$failures > 0} {
  fail "$failures failures"
}
puts "BIST_NETLIST PASS  March C- passes on all 11 macros of the final netlist"
exit 0
