# ====================================================================
# change_list.txt  Pin connections of the release 1.4 change
# ====================================================================
#
# One row per pin that the change moves: instance, pin, the net it is
# on in release 1.3, and the net it is on after the change. A net that
# does not exist in release 1.3 is made by the change. The ECO script
# refuses a row whose pin is not on the stated net in release 1.3.

# ------------------------------------------------------------------
# Write side: drop flag in place of the toggle (cluster c14)
# ------------------------------------------------------------------

# Instance           Pin      Release 1.3            Release 1.4
spare_c14_inv        A        spare_c14_tie2_low     _11834_
spare_c14_inv        Y        -                      u_core.u_sample_fifo.full
spare_c14_aoi21      A1       spare_c14_tie1_low     u_core.u_sample_fifo.overflow_toggle
spare_c14_aoi21      A2       spare_c14_tie1_low     u_core.u_sample_fifo.full
spare_c14_aoi21      B1       spare_c14_tie1_low     _29755_
spare_c14_aoi21      Y        -                      u_core.u_sample_fifo.flag_next_n
_58669_              A        _29756_                u_core.u_sample_fifo.flag_next_n

# ------------------------------------------------------------------
# Core side: event on the rising edge (cluster c14)
# ------------------------------------------------------------------

spare_c14_nand2      A        spare_c14_tie2_low     _29666_
spare_c14_nand2      B        spare_c14_tie2_low     _29666_
spare_c14_nand2      Y        -                      u_core.u_sample_fifo.flag_rise_n
spare_c14_nor2       A        spare_c14_tie2_low     u_core.u_sample_fifo.flag_rise_n
spare_c14_nor2       B        spare_c14_tie2_low     u_core.u_sample_fifo.toggle_taken
spare_c14_nor2       Y        -                      u_core.u_sample_fifo.flag_rise
u_core.u_sample_fifo.overflow_evt$_DFF_PP0_  D  _29654_  u_core.u_sample_fifo.flag_rise

# ------------------------------------------------------------------
# Core side: overflow gap register (cluster c14)
# ------------------------------------------------------------------

spare_c14_oai21      A1       spare_c14_tie2_low     u_core.u_sample_fifo.toggle_q
spare_c14_oai21      A2       spare_c14_tie2_low     u_core.u_sample_fifo.valid_q
spare_c14_oai21      B1       spare_c14_tie1_low     u_core.u_sample_fifo.overflow_gap
spare_c14_oai21      Y        -                      u_core.u_sample_fifo.gap_hold_n
spare_c14_mux2       A0       spare_c14_tie0_low     u_core.u_sample_fifo.overflow_gap
spare_c14_mux2       A1       spare_c14_tie1_low     u_core.u_sample_fifo.flag_rise
spare_c14_mux2       S        spare_c14_tie1_low     u_core.u_sample_fifo.gap_hold_n
spare_c14_mux2       X        -                      u_core.u_sample_fifo.gap_next
spare_c14_flop0      D        spare_c14_tie0_low     u_core.u_sample_fifo.gap_next
spare_c14_flop0      RESET_B  spare_c14_tie0_low     net27980
spare_c14_flop0      CLK      spare_c14_tie0_low     u_core.u_sample_fifo.gap_clk
spare_c14_flop0      Q        -                      u_core.u_sample_fifo.overflow_gap
spare_c14_clkbuf     A        spare_c14_tie0_low     clknet_9_29__f__00752_
spare_c14_clkbuf     X        -                      u_core.u_sample_fifo.gap_clk

# ------------------------------------------------------------------
# Front end: gap in place of the event
# ------------------------------------------------------------------

_58426_              A        u_core.u_sample_fifo.overflow_evt  u_core.u_sample_fifo.overflow_gap

# ------------------------------------------------------------------
# Front end: trigger bit of the FIFO read held high (cluster c13)
# ------------------------------------------------------------------

spare_c13_mux2       A0       spare_c13_tie0_low     _17494_
spare_c13_mux2       A1       spare_c13_tie1_low     u_core.u_sample_fifo.overflow_gap
spare_c13_mux2       S        spare_c13_tie1_low     u_core.u_sample_fifo.overflow_gap
spare_c13_mux2       X        -                      u_core.u_sample_fifo.rd_trig_gap
_46406_              B        _17494_                u_core.u_sample_fifo.rd_trig_gap
