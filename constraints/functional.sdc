# ====================================================================
# functional.sdc  Clocks, port budgets and crossings at functional rates
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk_core -period  8.696 [get_ports clk_core]
create_clock -name smp_clk  -period 50.000 [get_ports smp_clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 1.500 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# --------------------------------------------------------------------
# Sample bus (smp_clk, both edges)
# --------------------------------------------------------------------

# Each word is launched by the board at the edge before its capture edge,
# so the rising and the falling edge each carry a delay of their own.
set sample_bus [get_ports {smp_d[*]}]
set_input_delay -clock smp_clk -max 11.0                        $sample_bus
set_input_delay -clock smp_clk -min  2.0                        $sample_bus
set_input_delay -clock smp_clk -max 11.0 -clock_fall -add_delay $sample_bus
set_input_delay -clock smp_clk -min  2.0 -clock_fall -add_delay $sample_bus

# --------------------------------------------------------------------
# Antenna inputs (smp_clk, rising edge)
# --------------------------------------------------------------------

set antenna [get_ports {az[*] trig mode_c}]
set_input_delay -clock smp_clk -max 11.0 $antenna
set_input_delay -clock smp_clk -min  2.0 $antenna

# --------------------------------------------------------------------
# Report port (smp_clk)
# --------------------------------------------------------------------

set_input_delay -clock smp_clk -max 22.5 [get_ports rpt_ready]
set_input_delay -clock smp_clk -min  0.0 [get_ports rpt_ready]

# Outputs are valid 12 ns after the edge, 38 ns ahead of the next one
set report [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay -clock smp_clk -max 38.0 $report
set_output_delay -clock smp_clk -min  0.0 $report

# --------------------------------------------------------------------
# Control ring (ring_clk)
# --------------------------------------------------------------------

set ring_inputs [get_ports {ring_in ring_sync_in}]
set_input_delay -clock ring_clk -max 18.0 $ring_inputs
set_input_delay -clock ring_clk -min  0.0 $ring_inputs

set ring_outputs [get_ports {ring_out ring_sync_out}]
set_output_delay -clock ring_clk -max 28.0 $ring_outputs
set_output_delay -clock ring_clk -min  0.0 $ring_outputs

# --------------------------------------------------------------------
# Test port (ring_clk)
# --------------------------------------------------------------------

set test_inputs [get_ports {select_wir shift_wr capture_wr update_wr wsi}]
set_input_delay -clock ring_clk -max 18.0 $test_inputs
set_input_delay -clock ring_clk -min  0.0 $test_inputs

set_output_delay -clock ring_clk -max 28.0 [get_ports wso]
set_output_delay -clock ring_clk -min  0.0 [get_ports wso]

# --------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------

# rst_n feeds the reset synchronisers of all three domains, and every
# register reset directly under the scan instruction. Its release is
# bounded to one core period and its hold check is dropped, because the
# board releases it with no relation to any clock.
set_max_delay  -ignore_clock_latency 8.696 -from [get_ports rst_n]
set_false_path -hold                       -from [get_ports rst_n]

# wrstn resets the test port asynchronously. Its release comes in the
# test inputs' window after a rising ring_clk edge, so that it is timed
# for recovery and removal against ring_clk at every register it resets.
# The cells check only the release, so the assertion has no timed path,
# and the interface holds wrstn low for one ring_clk period in its place.
set_input_delay -clock ring_clk -max 18.0 [get_ports wrstn]
set_input_delay -clock ring_clk -min  0.0 [get_ports wrstn]

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

# The three clocks enter on separate pads with no fixed phase. The groups
# keep their paths (-allow_paths), so that the bounds below still hold.
set_clock_groups -asynchronous -allow_paths -name functional_domains \
    -group [get_clocks clk_core] \
    -group [get_clocks smp_clk] \
    -group [get_clocks ring_clk]

# Every crossing is a two-stage synchroniser or data that one qualifies:
# FIFO Gray pointers and words, snapshot and counter copies, control-bit
# resets and the test port handshake. Each pair of clocks is bounded to
# the shorter period, so that a pointer's bits or a held word settle
# before the far side can sample them twice. Hold has no meaning here.
set_max_delay  -ignore_clock_latency  8.696 -from [get_clocks smp_clk]  -to [get_clocks clk_core]
set_max_delay  -ignore_clock_latency  8.696 -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_max_delay  -ignore_clock_latency  8.696 -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay  -ignore_clock_latency  8.696 -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay  -ignore_clock_latency 40.000 -from [get_clocks ring_clk] -to [get_clocks smp_clk]
set_false_path -hold                        -from [get_clocks smp_clk]  -to [get_clocks clk_core]
set_false_path -hold                        -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold                        -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold                        -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold                        -from [get_clocks ring_clk] -to [get_clocks smp_clk]
