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
# capture, with every clock idle. Its release keeps the functional bound
# of one core period into the register resets and clock gate enables,
# which lies inside the 15 ns that the tester leaves before the first
# unload edge. Removal is measured from the last load edge, which only
# the tester constraints hold.
