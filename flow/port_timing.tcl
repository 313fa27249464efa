# ====================================================================
# port_timing.tcl  Flat port timing of the final layout
# ====================================================================

# One mode and one corner a session, on the routed DEF with the
# sign-off extraction of that corner. Each line gives a port's setup or
# hold against a clock edge at its pin, or its clock-to-output, counted
# as the hand-off Liberty counts them.
foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)
report_parasitic_annotation

# Edge of a clock by its time. Every clock has the default waveform,
# which falls at half the period.
proc edge_name {clock time} {
  set period [get_property $clock period]
  if {abs(fmod($time, $period) - $period / 2.0) < 1e-3} {
    return fall
  }
  return rise
}

# Clocks by their source ports
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

# Path end methods give seconds, properties give the Liberty's ns
set ns 1e9

# Timing lines
set out [open $::env(PORT_TIMING) w]
puts $out "# mode $::env(PORT_MODE) corner $::env(PORT_CORNER)"
puts $out "# port\tkind\tclock\tedge\tdata\tvalue\tslack\tpin\tbound"

# Inputs: setup and hold at the pin against the capturing edge
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $clock_of $name]} {
    continue
  }
  foreach data {rise fall} {
    foreach {delay kind} {max setup min hold} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${data}_from $port -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay] || [$path_end target_clk] eq "NULL"} {
          continue
        }
        set points [get_property $path_end points]
        set data_delay [expr {$ns * [$path_end data_arrival_time] - [get_property [lindex $points 0] arrival]}]
        set latency [expr {$ns * [$path_end target_clk_delay]}]
        set check [expr {$ns * [$path_end margin]}]
        if {$kind eq "setup"} {
          set value [expr {$data_delay - $latency + $check}]
        } else {
          set value [expr {$latency - $data_delay + $check}]
        }
        set clock [get_name [$path_end target_clk]]
        set edge [edge_name [get_clocks $clock] [expr {$ns * [[$path_end target_clk_edge] time]}]]
        set key "$clock $edge"
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          set bound [expr {[$path_end is_path_delay] ? "max_delay" : "clock"}]
          dict set worst $key [list $value [expr {$ns * [$path_end slack]}] \
                                 [get_full_name [get_property $path_end endpoint]] $bound]
        }
      }
      dict for {key found} $worst {
        lassign $key clock edge
        lassign $found value slack pin bound
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s\t%s" \
                     $name $kind $clock $edge $data $value $slack $pin $bound]
      }
    }
  }
}

# Outputs: clock-to-output from each launching edge at the clock pin.
# A path's source edge is the clock's first, at 0 or half the period.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set launch [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
      foreach data {rise fall} {
        foreach {delay kind} {max output_max min output_min} {
          set found {}
          foreach path_end [find_timing_paths -${edge}_from $clock -${data}_to $port -path_delay $delay \
                              -group_path_count 1000 -endpoint_path_count 1000] {
            set value [expr {$ns * [$path_end data_arrival_time] - $launch}]
            if {$found eq ""
                || ($kind eq "output_max" && $value > [lindex $found 0])
                || ($kind eq "output_min" && $value < [lindex $found 0])} {
              set found [list $value [expr {$ns * [$path_end slack]}] \
                           [get_full_name [get_property $path_end startpoint]]]
            }
          }
          if {$found ne ""} {
            lassign $found value slack pin
            puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s\tclock" \
                         $name $kind [get_name $clock] $edge $data $value $slack $pin]
          }
        }
      }
    }
  }
}
close $out
