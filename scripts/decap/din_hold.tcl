# ====================================================================
# din_hold.tcl  Hold at the SRAM data inputs of a routed stage
# ====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC).sdc
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/pad_parasitics.tcl
read_spef_without_pads $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef

# Worst hold of each macro's data inputs at each corner
set limit $::env(DIN_HOLD_NS)
set failures 0
foreach macro [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
  set pins [get_pins -of_objects $macro -filter "name=~A_DIN*"]
  foreach scene {slow fast} {
    set worst [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
      puts "DIN_HOLD [get_full_name $macro] $scene no timed path  FAIL"
      incr failures
      continue
    }
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    set verdict [expr {$scene ne "fast" || $slack >= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "DIN_HOLD %-28s %-4s %7.3f ns at %-6s %s" [string map {\\ {}} [get_full_name $macro]] $scene \
      $slack [get_property [get_property $path endpoint] lib_pin_name] $verdict]
  }
}

if {$failures > 0} {
  puts "DIN_HOLD FAIL  $failures macros under $limit ns at fast"
  exit 1
}
puts "DIN_HOLD PASS  every macro's A_DIN at least $limit ns at fast"
