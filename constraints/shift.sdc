# ====================================================================
# shift.sdc  Scan shift, all clock pins at 25 MHz
# ====================================================================

set here [file dirname [info script]]
source [file join $here common.sdc]

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The tester drives all three clock pins in phase, so the domains are
# timed together and the lockup latches carry the chains across them.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name smp_clk  -period 40.0 [get_ports smp_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Setup uncertainty is 3% of the period
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Shift runs under the SCAN instruction with shift_wr high, which selects
# the scan input of every register.
set_case_analysis 1 [get_pins {u_core.u_test_port.scan_mode*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_run*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_fault*/Q}]
set_case_analysis 1 [get_ports shift_wr]

# The tester holds rst_n high in every shift cycle of a pattern. A reset
# pattern pulses it only in the idle cycle before the first unload edge,
# and the tester constraints time its release against that edge.
set_case_analysis 1 [get_ports rst_n]

# --------------------------------------------------------------------
# Functional data of the scan flops
# --------------------------------------------------------------------

# With SCE high a scan flop loads SCD, since its next state is
# SCE ? SCD : D, but the kit's Liberty checks D against CLK with no
# condition on SCE. Hold into D, on the functional crossings too, is
# therefore cut while shifting. Setup into D stays as the crossings'
# bound, and links into SCD, the lockup latches and the flops outside
# the chains keep both checks. The scan check proves every scan flop's
# SCE on the one scan enable tree, and the scan shift simulation of the
# routed netlist shows each chain passing a random pattern unchanged while
# the D pins follow the shifted values (make scan_check scan_shift).
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]

# --------------------------------------------------------------------
# Scan inputs (smp_clk)
# --------------------------------------------------------------------

# Chain k enters on smp_d[k]
set scan_inputs [get_ports {smp_d[0] smp_d[1] smp_d[2] smp_d[3] smp_d[4] smp_d[5] smp_d[6] smp_d[7]}]
set_input_delay -clock smp_clk -max 18.0 $scan_inputs
set_input_delay -clock smp_clk -min  0.0 $scan_inputs

# --------------------------------------------------------------------
# Functional inputs
# --------------------------------------------------------------------

# These inputs reach only the D pins of scan flops, which the scan
# enable deselects, so the tester need not hold them to a clock. Each
# is bounded to one period and its hold check is dropped.
set idle_inputs [get_ports {smp_d[8] smp_d[9] smp_d[10] smp_d[11] smp_d[12] smp_d[13] smp_d[14]
                            az[*] trig mode_c rpt_ready ring_in ring_sync_in}]
set_max_delay  -ignore_clock_latency 40.0 -from $idle_inputs
set_false_path -hold                      -from $idle_inputs

# --------------------------------------------------------------------
# Report port (smp_clk)
# --------------------------------------------------------------------

# Chain k leaves on rpt_data[k]
set report [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay -clock smp_clk -max 28.0 $report
set_output_delay -clock smp_clk -min  0.0 $report

# --------------------------------------------------------------------
# Control ring and test port (ring_clk)
# --------------------------------------------------------------------

set test_inputs [get_ports {select_wir capture_wr update_wr wsi}]
set_input_delay -clock ring_clk -max 18.0 $test_inputs
set_input_delay -clock ring_clk -min  0.0 $test_inputs

set ring_outputs [get_ports {ring_out ring_sync_out wso}]
set_output_delay -clock ring_clk -max 28.0 $ring_outputs
set_output_delay -clock ring_clk -min  0.0 $ring_outputs

# --------------------------------------------------------------------
# Test port reset
# --------------------------------------------------------------------

# wrstn resets the test port asynchronously. Its release comes in the
# test inputs' window after a rising ring_clk edge, so that it is timed
# for recovery and removal against ring_clk at every register it resets.
# The cells check only the release, so the assertion has no timed path,
# and the interface holds wrstn low for one ring_clk period in its place.
set_input_delay -clock ring_clk -max 18.0 [get_ports wrstn]
set_input_delay -clock ring_clk -min  0.0 [get_ports wrstn]
