# ====================================================================
# capture.sdc  Scan capture at functional clock rates
# ====================================================================

set here [file dirname [info script]]
source [file join $here common.sdc]
source [file join $here functional.sdc]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Capture runs under the SCAN instruction with shift_wr low, so the scan
# enable is low and rst_n drives every register reset directly.
set_case_analysis 1 [get_pins {u_core.u_test_port.scan_mode*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_run*/Q}]
set_case_analysis 0 [get_pins {u_core.u_test_port.bist_fault*/Q}]
set_case_analysis 0 [get_ports shift_wr]

# rst_n stays free, because a reset pattern pulses it in place of a
# capture, with every clock idle. The tester releases it 15 ns before
# the first unload edge (procedure reset_pulse), so its release into the
# register resets and clock gate enables is bounded to 15 ns here in
# place of the functional core period, which no reset pattern runs at.
# The tester constraints time the same release against the unload edge
# with the procedure's times, and removal from the last load edge.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports rst_n]
