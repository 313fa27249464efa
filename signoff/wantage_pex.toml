# ------------------------------------------------------------------
# wantage_pex.toml  Wantage-PEX sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/wantage_pex.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth/wantage_pex.v"
def   = "build/flow/orfs/results/ihp-sg13g2/wantage_pex/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/wantage_pex/base/6_final.gds"

# ------------------------------------------------------------------
# Cell views with the pad ring
# ------------------------------------------------------------------

# The kit's cell views, with the pad cells and bond pads added, because
# the layout reaches sign-off as a DEF
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------
# Pad views at each corner
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The SRAM kit's own views, which the flow reads too. The platform's copy
# of the 512x64 Liberty gives A_DOUT a limit of 6.4e-14 pF in place of 0.064.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

[timing]
max_fanout  = 8
max_slew_ns = 1.0

# wrstn is released in the test inputs' window after a rising ring_clk
# edge, which times its release for recovery and removal. Scan shift
# takes the window of every port.
[[timing.port]]
name      = ["wrstn"]
modes     = ["func", "capture", "bist"]
input_pct = [0.0, 45.0]

[[timing.macro_pin]]
name   = ["*rpt_data*/pad", "*rpt_valid*/pad", "*rpt_last*/pad", "*ring_out*/pad", "*ring_sync_out*/pad", "*wso*/pad"]
reason = "the 16 mA output pads drive the specification's 10 pF board load, which lies above their 2.1 pF Liberty limit but inside their delay tables"

# ------------------------------------------------------------------
# Crossings: sample FIFO
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.wr_gray*", "u_core.u_sample_fifo.rd_gray*"]
reason = "FIFO pointers in Gray code, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.u_wr_link.up", "u_core.u_sample_fifo.u_wr_link.saw_down",
          "u_core.u_sample_fifo.u_rd_link.up", "u_core.u_sample_fifo.u_rd_link.saw_down"]
reason = "reset handshake between the two sides of the FIFO, which form one reset unit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.drop_toggle", "u_core.u_sample_fifo.drop_ack"]
reason = "overflow event handshake: the write side toggles a level at the first drop of a run, and the core counts each change of its synchronised copy and returns it as a level through a second synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.drop_flag"]
reason = "drop flag, a level held from the first drop of a run until the run has ended and its toggle is acknowledged, which keeps the overflow gap open"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.store"]
reason = "a FIFO word is read only once the synchronised write pointer has passed it, and stays unchanged until the read pointer returns"

# ------------------------------------------------------------------
# Crossings: report FIFO
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_report_fifo.wr_gray*", "u_core.u_report_fifo.rd_gray*"]
reason = "FIFO pointers in Gray code, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_report_fifo.u_wr_link.up", "u_core.u_report_fifo.u_wr_link.saw_down",
          "u_core.u_report_fifo.u_rd_link.up", "u_core.u_report_fifo.u_rd_link.saw_down"]
reason = "reset handshake between the two sides of the FIFO, which form one reset unit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_report_fifo.store"]
reason = "a FIFO word is read only once the synchronised write pointer has passed it, and stays unchanged until the read pointer returns"

# ------------------------------------------------------------------
# Crossings: control snapshot and status counters
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control_ring.snap_toggle", "u_core.u_control_snapshot.snap_ack",
          "u_core.u_control_snapshot.fresh_req"]
reason = "snapshot request and acknowledge toggles, and the core's request for a fresh snapshot after its reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_control_ring.snap_settings", "u_core.u_control_ring.snap_fresh"]
reason = "settings held in the ring domain until acknowledged, loaded by the core on the synchronised snapshot toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control_ring.hold_req", "u_core.u_status_counters.hold_ack"]
reason = "counter hold request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_status_counters.hold_count"]
reason = "counters held in the core domain, copied by the ring on the synchronised acknowledge"

# ------------------------------------------------------------------
# Crossings: control-bit resets
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control_ring.core_rst_req", "u_core.u_control_ring.smp_rst_req"]
reason = "CONTROL.CORE_RST and CONTROL.SMP_RST, synchronised into their domain on assertion and on release"

# ------------------------------------------------------------------
# Crossings: test port
# ------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_core.u_test_port.scan_mode*", "u_core.u_test_port.bist_run*"]
reason = "the WIR update stage holds the mode while an instruction is active, and each mode holds it by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_test_port.bist_start", "u_core.u_test_port.bist_fault", "u_core.u_memory_bist.bist_done"]
reason = "BIST start toggle and fault level into the core, and the done level back to the test port"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_memory_bist.bist_fail"]
reason = "the fail bits are held from the rise of done, and captured only when the synchronised done is high"

# ------------------------------------------------------------------
# Crossings: asynchronous resets
# ------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "under the scan instruction rst_n drives every register reset directly, and the tester holds it high in every shift cycle of a pattern"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "under the scan instruction rst_n drives every register reset directly, past the synchronisers. A reset pattern pulses it with every clock idle, and the tester timing check times its release for recovery against the first unload edge and for removal against the last load edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the board's reset, asserted asynchronously and released through a reset synchroniser in each domain"


# ------------------------------------------------------------------
# Netlist structure and inserted test logic
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) at each change of clock along a scan chain"

[[inserted]]
hold   = { "sg13g2_sdf*/SCE" = 0 }
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by placement, and compared with their scan enable low"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules took 95 minutes on this die (run r14), so every
# tool's time-out is raised
[decks]
extra_rules = true
