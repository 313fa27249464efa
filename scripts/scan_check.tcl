# ====================================================================
# scan_check.tcl  Scan chain targets of the placed layout
# ====================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set failures 0

# A failed item lists the first few offending names below it
proc check {ok text {offenders {}}} {
  if {$ok} {
    puts "pass  $text"
    return
  }
  puts "FAIL  $text"
  foreach name [lrange $offenders 0 4] {
    puts "        $name"
  }
  if {[llength $offenders] > 5} {
    puts "        and [expr {[llength $offenders] - 5}] more"
  }
  incr ::failures
}

set def $::env(SCAN_DEF)
set block [load_layout $def]
puts "layout $def"

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set problems [trace_chains $block]
check [expr {[llength $problems] == 0}] "scan links traced" $problems

set lengths {}
set on_chains 0
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [llength $chain($k)]
  incr on_chains [llength $chain($k)]
  foreach inst $chain($k) {
    incr on_chain($inst)
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$on_chains == [llength $scan_registers] && [array size on_chain] == $on_chains}] \
  "$on_chains of [llength $scan_registers] scan registers on the chains, each once"
check [expr {$longest > 0 && $longest - $shortest <= 0.01 * $longest}] \
  "chain lengths [join $lengths { }], $shortest to $longest, within 1%"

# ------------------------------------------------------------------
# Test port
# ------------------------------------------------------------------

# The test port must keep working while the chains shift, so that wso
# shows the bypass register under the scan instruction. None of its
# registers may be a scan flop. The list below is this check's own and
# does not come from SCAN_EXCLUDE.
set port_prefix u_core.u_test_port.
set port_groups {instruction scan_mode bist_run bist_fault bist_start bypass status
                 result_stale wso u_done_sync.stage1 u_done_sync.stage2}

set port_registers {}
set port_found {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match sg13g2_*df* [master_of $inst]]
      || [string first $port_prefix $name] != 0} {
    continue
  }
  lappend port_registers $inst
  regexp {^[^\[$]+} [string range $name [string length $port_prefix] end] group
  if {$group ni $port_found} {
    lappend port_found $group
  }
}
set port_missing {}
foreach group $port_groups {
  if {$group ni $port_found} {
    lappend port_missing $group
  }
}
check [expr {[llength $port_missing] == 0}] \
  "[llength $port_registers] test port registers found" $port_missing

set port_in_chains {}
foreach inst $port_registers {
  if {[string match sg13g2_sdf* [master_of $inst]] || [info exists on_chain($inst)]} {
    lappend port_in_chains [plain_name $inst]
  }
}
check [expr {[llength $port_registers] > 0 && [llength $port_in_chains] == 0}] \
  "no test port register on a chain or a scan flop" $port_in_chains

# Each SCAN_EXCLUDE pattern matches test port registers, spare cells or
# the registers that SCAN_OFF_CHAIN names, and nothing else, and every
# register it matches stays a plain flip-flop off the chains
set off_chain [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : {}}]
set bad_matches {}
foreach pattern $::env(SCAN_EXCLUDE) {
  set matches 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr matches
    set spare [expr {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0}]
    set listed [expr {$pattern in $off_chain && [string match sg13g2_df* [master_of $inst]]}]
    if {($spare || $listed) && ![string match sg13g2_sdf* [master_of $inst]] && ![info exists on_chain($inst)]} {
      continue
    }
    if {$inst ni $port_registers || ![string match sg13g2_df* [master_of $inst]]} {
      lappend bad_matches "$pattern: [plain_name $inst]"
    }
  }
  if {$matches == 0} {
    lappend bad_matches "$pattern: no instance"
  }
}
check [expr {[llength $bad_matches] == 0}] \
  "[llength $::env(SCAN_EXCLUDE)] exclusion patterns match only plain test port registers, spare cells and [llength $off_chain] listed registers" \
  $bad_matches

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# Chain k starts at the rising-edge register that captures smp_d[k] and
# ends at the register that drives rpt_data[k]
set bad_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {[llength $chain($k)] == 0} {
    lappend bad_ends "chain $k empty"
    continue
  }
  set first [lindex $chain($k) 0]
  lassign [scan_source [$first findITerm D]] source latches inversions
  if {$source eq "" || [port_of_pad $source] ne "smp_d\[$k\]" || $inversions % 2
      || [lindex $domain($first) 1] ne "rise"} {
    lappend bad_ends "chain $k starts at [plain_name $first]"
  }
  set last [lindex $chain($k) end]
  if {"rpt_data\[$k\]" ni [pads_driven_by $last]} {
    lappend bad_ends "chain $k ends at [plain_name $last]"
  }
}
check [expr {[llength $bad_ends] == 0}] \
  "every chain from the capture register of smp_d\[k\] to the driver of rpt_data\[k\]" $bad_ends

# ------------------------------------------------------------------
# Links and lockup latches
# ------------------------------------------------------------------

# A link holds one lockup latch exactly where the clock or its edge
# changes. The latch is a sg13g2_dllrq_1 named as a lockup, with its
# reset tied high, and opens while the source clock is low (high
# between two falling-edge registers).
set inverted_links {}
set missing {}
set extra {}
set bad_latches {}
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous ""
  foreach inst $chain($k) {
    if {$inverted($inst) % 2} {
      lappend inverted_links [plain_name $inst]
    }
    set latches $lockups($inst)
    incr latch_count [llength $latches]
    if {$previous eq ""} {
      if {[llength $latches] > 0} {
        lappend extra "before [plain_name $inst]"
      }
      set previous $inst
      continue
    }
    set change [expr {$domain($previous) ne $domain($inst)}]
    if {$change && [llength $latches] != 1} {
      lappend missing "[plain_name $previous] to [plain_name $inst]"
    } elseif {!$change && [llength $latches] > 0} {
      lappend extra "[plain_name $previous] to [plain_name $inst]"
    }
    foreach latch $latches {
      lassign $domain($previous) source_clock source_edge
      set both_fall [expr {$source_edge eq "fall" && [lindex $domain($inst) 1] eq "fall"}]
      set phase [expr {$both_fall ? "fall" : "rise"}]
      set reset_driver [[[$latch findITerm RESET_B] getNet] getFirstOutput]
      if {[master_of $latch] ne "sg13g2_dllrq_1" || ![string match *lockup* [$latch getName]]
          || $reset_driver eq "NULL" || [master_of [$reset_driver getInst]] ne "sg13g2_tiehi"
          || [clock_of [$latch findITerm GATE_N]] ne [list $source_clock $phase]} {
        lappend bad_latches [plain_name $latch]
      }
    }
    set previous $inst
  }
}
check [expr {[llength $inverted_links] == 0}] "no scan link inverts" $inverted_links
check [expr {[llength $missing] == 0}] "a lockup latch at every change of clock or edge" $missing
check [expr {[llength $extra] == 0}] "no latch where the clock and edge stay" $extra
check [expr {[llength $bad_latches] == 0}] \
  "$latch_count lockup latches of sg13g2_dllrq_1, reset tied high, open on the low source phase" \
  $bad_latches

# ------------------------------------------------------------------
# Synchronisers
# ------------------------------------------------------------------

# Each synchroniser and reset synchroniser is one segment, first stage
# then last, with no latch between, so a clock change only follows a
# last stage
set split {}
set segments 0
for {set k 0} {$k < $chain_count} {incr k} {
  foreach inst $chain($k) successor [lrange $chain($k) 1 end] {
    if {![regexp {^(.*)\.stage1\$} [plain_name $inst] -> prefix]} {
      continue
    }
    incr segments
    set follows ""
    if {$successor ne ""} {
      regexp {^(.*)\.stage2\$} [plain_name $successor] -> follows
    }
    if {$follows ne $prefix || [llength $lockups($successor)] > 0} {
      lappend split [plain_name $inst]
    }
  }
}
check [expr {$segments > 0 && [llength $split] == 0}] \
  "$segments synchronisers stitched first stage then last" $split

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# Every scan enable pin hangs on one tree of buffers, not inverted, and
# no net of the tree drives more than eight pins
set roots {}
set wide_nets {}
foreach inst $scan_registers {
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 9 && [lsearch $wide_nets [$net getName]] < 0} {
      lappend wide_nets [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [master_of [$driver getInst]]]} {
      break
    }
    if {[string match sg13g2_inv_* [master_of [$driver getInst]]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set root [expr {$net eq "NULL" ? "none" : [$net getName]}]
  if {$inversions % 2} {
    set root "~$root"
  }
  if {$root ni $roots} {
    lappend roots $root
  }
}
set root [lindex $roots 0]
check [expr {[llength $roots] == 1 && ![string match ~* $root] && $root ne "none"}] \
  "every scan enable pin on one tree from [join $roots {, }]" $roots
check [expr {[llength $wide_nets] == 0}] \
  "no net of the scan enable tree drives more than 8 pins" $wide_nets

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------

# The hand-off chain file must give the chains of this layout line for
# line: ports and length, then every register with its clock and edge
# and every lockup latch in its place
set expected {}
for {set k 0} {$k < $chain_count} {incr k} {
  set last [lindex $chain($k) end]
  set scan_out [expr {$last eq "" ? "" : [lindex [pads_driven_by $last] 0]}]
  set latch_count 0
  foreach inst $chain($k) {
    incr latch_count [llength $lockups($inst)]
  }
  lappend expected [list chain $k "smp_d\[$k\]" $scan_out [llength $chain($k)] $latch_count]
}
for {set k 0} {$k < $chain_count} {incr k} {
  set position 0
  foreach inst $chain($k) {
    foreach latch $lockups($inst) {
      lassign [clock_of [$latch findITerm GATE_N]] clock phase
      lappend expected [list lockup $k $position $clock [expr {$phase eq "rise" ? "low" : "high"}] \
        [plain_name $latch]]
    }
    incr position
    lappend expected [list register $k $position {*}$domain($inst) [plain_name $inst]]
  }
}

set chains_path $::env(SCAN_CHAINS)
set listed {}
set unparsed {}
if {[file exists $chains_path]} {
  set file [open $chains_path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(chain|register|lockup)\s} $line] || [catch {llength $line} count] || $count != 6} {
      lappend unparsed $line
      continue
    }
    lappend listed [lrange $line 0 end]
  }
  close $file
} else {
  lappend unparsed "no file $chains_path"
}
check [expr {[llength $unparsed] == 0}] "every line of [file tail $chains_path] parsed" $unparsed

proc shown {line} {
  return [expr {[llength $line] == 0 ? "(no line)" : [join $line]}]
}

set differences {}
foreach want $expected have $listed {
  if {$want ne $have} {
    lappend differences "file: [shown $have]  layout: [shown $want]"
  }
}
check [expr {[llength $differences] == 0}] \
  "[file tail $chains_path] gives the [llength $expected] lines of this layout's chains" $differences

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "scan_check: $failures failed"
  exit 1
}
puts "scan_check: all passed"
