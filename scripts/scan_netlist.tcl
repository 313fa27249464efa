# ====================================================================
# scan_netlist.tcl  Netlist and scan cell probes of a layout
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Bond pads, pad fillers and corners carry no signal
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $::env(SCAN_NETLIST)

# ------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------

# Every scan flop and latch of the netlist, by name, with the state of
# its output. They are taken from the layout, never from a chain file,
# so that the shift simulation can hold the chain file against them.
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend cells [list [string map {\\ {}} [$inst getName]] 1]
  } elseif {[string match sg13g2_dl\[hl\]* $master]} {
    lappend cells [list [string map {\\ {}} [$inst getName]] 0]
  }
}
set cells [lsort -index 0 $cells]

set file [open $::env(SCAN_PROBES) w]
puts $file "// [string repeat = 68]"
puts $file "// [file tail $::env(SCAN_PROBES)]  Scan cells of [file tail $::env(SCAN_DEF)]"
puts $file "// [string repeat = 68]"
puts $file "// Generator  scripts/scan_netlist.tcl"
puts $file ""
puts $file "module scan_probes;"
puts $file ""
puts $file "  localparam int COUNT = [llength $cells];"
puts $file ""
# The names are set where they are declared, so they stand before any
# initial block reads them
puts $file "  string name \[COUNT\] = '\{"
puts $file [join [lmap cell $cells {format "    \"%s\"" [lindex $cell 0]}] ",\n"]
puts $file "  \};"
puts $file ""
puts $file "  bit register \[COUNT\] = '\{"
puts $file [join [lmap cell $cells {format "    1'b%d" [lindex $cell 1]}] ",\n"]
puts $file "  \};"
puts $file ""
puts $file "  wire \[COUNT-1:0\] state;"
puts $file ""
set index 0
foreach cell $cells {
  puts $file "  assign state\[$index\] = scan_shift.dut.\\[lindex $cell 0] .Q;"
  incr index
}
puts $file ""
puts $file "endmodule"
close $file
puts "scan probes  [llength $cells] cells  $::env(SCAN_PROBES)"
