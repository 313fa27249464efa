# ====================================================================
# sdf_write.tcl  Routed layout's delays at one corner
# ====================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(CORNER_SPEF)

# No mode's constraints are read, so that no case analysis takes an arc
# out of the file. The timer leaves reset-to-output arcs at zero unless
# they are enabled.
set sta_preset_clear_arcs_enabled 1

set raw $::env(SDF_FILE).raw
write_sdf -divider / -digits 4 -no_timestamp $raw

# ------------------------------------------------------------------
# Cells without a simulation model
# ------------------------------------------------------------------

# The simulation netlist leaves out the cells that carry no signal, as
# the netlist writer does, so their wires are left out here too. Names
# are compared without their escapes, which the database and the file
# put in different places. The wires from the output pads to the chip's
# ports have no parasitics and no delay, and the simulator takes no
# entry that ends at a port of its scope, so they are left out as well.
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0 || [string match COVER* [$master getType]]} {
    dict set left_out [string map {\\ {}} [$inst getName]] 1
  }
}

proc left_out_pin {pin} {
  if {![regexp {^(.+)/[^/]+$} $pin -> inst]} {
    return 0
  }
  return [dict exists $::left_out [string map {\\ {}} $inst]]
}

# ------------------------------------------------------------------
# Memory macro entries
# ------------------------------------------------------------------

# The macros' Liberty has no read arc from the BIST clock, so the
# model's 1 ns placeholder would stand. The BIST port reads the same
# array, so each A_CLK to A_DOUT arc is given to A_BIST_CLK as well.
#
# The timer puts the check's condition on both events. The model has
# it on the clock alone, and a condition on the data event matches none
# of its checks, so that one is dropped. The model checks the byte mask
# on writes only, where the Liberty has it on reads too, so the mask's
# limits are given without a condition and take the model's own.
#
# While the scan enable is high the flops and clock gates take SCD and
# SCE, but the models check D and GATE all the same. Functional paths
# between the domains then trip these checks whenever the three clocks
# run in phase, so the file for the shift leaves them out.
set in    [open $raw r]
set out   [open $::env(SDF_FILE) w]
set shift [open $::env(SDF_SHIFT_FILE) w]
set macro 0
set scan  0
set read_arcs  0
set conditions 0
set functional 0
set wires 0
set port_wires 0

while {[gets $in line] >= 0} {
  if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> type]} {
    set macro [string match RM_IHPSG13_* $type]
    set scan  [regexp {^sg13g2_(sdf|slgcp)} $type]
  }
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $line -> from to]
      && ([left_out_pin $from] || [left_out_pin $to])} {
    incr wires
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT \S+/\S+ [^/\s]+ \(0\.0+::0\.0+\)\)} $line]} {
    incr port_wires
    continue
  }
  if {$macro} {
    if {[regsub {^(\s*\((?:SETUP|HOLD) )\(COND \S+ (\((?:pos|neg)edge \S+\))\)} $line {\1\2} line]} {
      incr conditions
    }
    regsub {^(\s*\((?:SETUP|HOLD) \((?:pos|neg)edge A_(?:BIST_)?BM\[\d+\]\) )\(COND \S+ (\(posedge \S+\))\)} \
      $line {\1\2} line
    if {[regexp {^(\s*\(IOPATH )A_CLK( A_DOUT.*)$} $line -> head tail]} {
      puts $out $line
      puts $shift $line
      set line "${head}A_BIST_CLK$tail"
      incr read_arcs
    }
  }
  puts $out $line
  if {$scan && [regexp {^\s*\((?:SETUP|HOLD) \((?:pos|neg)edge (?:D|GATE)\) } $line]} {
    incr functional
    continue
  }
  puts $shift $line
}
close $in
close $out
close $shift
file delete $raw

puts "SDF $::env(CORNER) written to $::env(SDF_FILE) and $::env(SDF_SHIFT_FILE)"
puts "SDF $::env(CORNER) cells without a model: $wires wires left out, and $port_wires zero wires to output ports"
puts "SDF $::env(CORNER) macros: $read_arcs read arcs copied to A_BIST_CLK, $conditions data conditions dropped"
puts "SDF $::env(CORNER) shift: $functional functional data checks of scan flops and clock gates left out"
