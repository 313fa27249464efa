# ====================================================================
# capture.sdc  Scan capture at the tester's cycles and delays
# ====================================================================

set here [file dirname [info script]]
source [file join $here .. common.sdc]

# --------------------------------------------------------------------
# Pattern window
# --------------------------------------------------------------------

# The capture of a pattern is timed over four 40 ns tester cycles, which
# the clocks below take as one period: the last shift cycle of the load
# at 0 ns, the setup cycle at 40 ns, the capture cycle at 80 ns and the
# release cycle at 120 ns. The first shift edge of the unload then falls
# on the load edge of the next period, so every edge of the procedure
# stands at its own time and no multicycle path is needed.
set window 160.0

# --------------------------------------------------------------------
# Capture clocks
# --------------------------------------------------------------------

# Capture waveform, rise at 0 and fall at 25 ns of the capture cycle
create_clock -name clk_core -period $window -waveform {80.0 105.0} [get_ports clk_core]
create_clock -name smp_clk  -period $window -waveform {80.0 105.0} [get_ports smp_clk]
create_clock -name ring_clk -period $window -waveform {80.0 105.0} [get_ports ring_clk]

# --------------------------------------------------------------------
# Shift clocks
# --------------------------------------------------------------------

# Shift waveform, rise at 0 and fall at 20 ns. These clocks give the last
# load edges and the first unload edges, at which all three pins pulse.
create_clock -name clk_core_shift -period $window -waveform {0.0 20.0} -add [get_ports clk_core]
create_clock -name smp_clk_shift  -period $window -waveform {0.0 20.0} -add [get_ports smp_clk]
create_clock -name ring_clk_shift -period $window -waveform {0.0 20.0} -add [get_ports ring_clk]
set shift_clocks [get_clocks {clk_core_shift smp_clk_shift ring_clk_shift}]

# --------------------------------------------------------------------
# Tester cycles
# --------------------------------------------------------------------

# One virtual clock rises at the start of each cycle in which the tester
# moves a pin, so that each input delay counts from its own cycle and
# each check meets the right edge. The release cycle of a reset pattern
# has a clock of its own, since that pattern pulses no capture clock.
# The strobe clock rises at 35 ns of the setup cycle.
create_clock -name setup_cycle   -period $window -waveform {40.0  60.0}
create_clock -name capture_cycle -period $window -waveform {80.0 100.0}
create_clock -name release_cycle -period $window -waveform {120.0 140.0}
create_clock -name reset_pulse   -period $window -waveform {120.0 140.0}
create_clock -name strobe        -period $window -waveform {75.0  95.0}
set capture_clocks [get_clocks {clk_core smp_clk ring_clk}]

# Setup uncertainty is 3% of the tester cycle
set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# A pin that changes in the setup cycle must reach the capture edge and
# must not reach a register before the last load edge has passed. A pin
# that changes in the release cycle must not reach a register before the
# capture edge has passed and must reach the first unload edge. The
# other two pairings of each cycle stand for no edge of the procedure.
set_false_path -setup -from [get_clocks setup_cycle]   -to $shift_clocks
set_false_path -hold  -from [get_clocks setup_cycle]   -to $capture_clocks
set_false_path -setup -from [get_clocks release_cycle] -to $capture_clocks
set_false_path -hold  -from [get_clocks release_cycle] -to $shift_clocks

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Capture runs under the SCAN instruction. shift_wr stays free, so that
# the scan enable is timed from both of its edges.
set_case_analysis 1 [get_pins {u_core.u_test_port.scan_mode*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_run*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_fault*/Q}]

# The tester holds these pins from the end of the test setup to the end
# of the test. With select_wir, capture_wr and update_wr low the test
# port keeps SCAN while shift_wr and rst_n move.
set_case_analysis 1 [get_ports wrstn]
set_case_analysis 0 [get_ports select_wir]
set_case_analysis 0 [get_ports capture_wr]
set_case_analysis 0 [get_ports update_wr]
set_case_analysis 0 [get_ports wsi]

# --------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------

# Paths between registers are left to capture.sdc and shift.sdc, which
# bound them more tightly. Into a capture edge they start at a last load
# edge 60 or 80 ns earlier, against one functional period there, and out
# of it they end at the first unload edge 80 ns later, against one 40 ns
# shift cycle there. The smp_clk rise to fall path is 25 ns in both. The
# window would also hold a lockup latch open from a shift fall to the
# next period, longer than any real pulse.
set register_clocks [get_clocks {clk_core smp_clk ring_clk clk_core_shift smp_clk_shift ring_clk_shift}]
set_false_path -from $register_clocks -to $register_clocks

# --------------------------------------------------------------------
# Scan enable (shift_wr)
# --------------------------------------------------------------------

# shift_wr falls at 10 ns of the setup cycle and rises at 10 ns of the
# release cycle
set_input_delay -clock setup_cycle   -fall 10.0            [get_ports shift_wr]
set_input_delay -clock release_cycle -rise 10.0 -add_delay [get_ports shift_wr]

# --------------------------------------------------------------------
# Reset pulse (rst_n)
# --------------------------------------------------------------------

# A reset pattern pulls rst_n low at 5 ns of the release cycle and
# releases it at 25 ns, with every clock idle from the last load edge to
# the first unload edge. Under SCAN it drives the reset pin of every
# register that has a reset, and the enables of some clock gates. Its
# release is timed for recovery against the first unload edge and for
# removal against the last load edge, the two edges around it.
set_input_delay -clock reset_pulse -fall  5.0            [get_ports rst_n]
set_input_delay -clock reset_pulse -rise 25.0 -add_delay [get_ports rst_n]

# A reset pattern has no capture pulse
set_false_path -from [get_clocks reset_pulse] -to $capture_clocks

# --------------------------------------------------------------------
# Free inputs
# --------------------------------------------------------------------

# A free input changes at 10 ns of the setup cycle, holds through the
# capture cycle and changes again at 10 ns of the release cycle, to 0 or
# to the first load bit of a chain
set free_inputs [get_ports {smp_d[*] az[*] trig mode_c rpt_ready ring_in ring_sync_in}]
set_input_delay -clock setup_cycle   10.0            $free_inputs
set_input_delay -clock release_cycle 10.0 -add_delay $free_inputs

# --------------------------------------------------------------------
# Sample bus (smp_clk, both edges)
# --------------------------------------------------------------------

# In a capture of smp_clk the bus takes its fall value at 12.5 ns of the
# capture cycle, after the rising registers have captured the first
set sample_bus [get_ports {smp_d[*]}]
set_input_delay -clock capture_cycle 12.5 -add_delay $sample_bus

# The fall value is set up to the falling edge and must not upset the
# rising registers, and no other clock pulses with it. It lasts until
# the release cycle, whose change is timed above.
set_false_path -setup -from [get_clocks capture_cycle] -rise_to [get_clocks smp_clk]
set_false_path -hold  -from [get_clocks capture_cycle] -fall_to [get_clocks smp_clk]
set_false_path        -from [get_clocks capture_cycle] -to [get_clocks {clk_core ring_clk}]
set_false_path        -from [get_clocks capture_cycle] -to $shift_clocks

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

# Every output is strobed at 35 ns of the setup cycle
set_output_delay -clock strobe 0.0 [all_outputs]

# The strobe reads what the last load edges left and the capture edge
# must not move it first. The capture edge's own values are strobed in
# the unload, and the shift edge after the strobe is shift.sdc's.
set_false_path -setup -from $capture_clocks -to [get_clocks strobe]
set_false_path -hold  -from $shift_clocks   -to [get_clocks strobe]
