# ------------------------------------------------------------------
# wantage_pex.limits.toml  Wantage-PEX chip limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size is about 32,000 instances; this is a ceiling at twice that
cells = 64000

# Static drop is specified as under 2% at 1.25 times the load power.
# The workload's own power is held to 2% / 1.25.  The BIST load case
# is measured by the project's own drop script.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# The die is filled
[decks]
density = true

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Clocks by mode
# Modes: func, shift, capture, bist.  Setup uncertainty is 3% of the
# period, hold uncertainty 50 ps.
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "capture", "bist"]
period_ns      = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func", "capture", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["ring_clk"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift runs every clock pin at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Port budgets by interface
# Ports are pads, so budgets count from the clock pin's edge.
# ------------------------------------------------------------------

# Sample bus, double data rate on the forwarded clock
[[timing.port]]
name       = ["smp_d*"]
modes      = ["func", "capture", "bist"]
input_ns   = [2.0, 11.0]
both_edges = true

# Azimuth, trigger and Mode A/C select, on the same clock
[[timing.port]]
name     = ["az*", "trig", "mode_c"]
modes    = ["func", "capture", "bist"]
input_ns = [2.0, 11.0]

# Report ready gets 45% of the sample clock period
[[timing.port]]
name      = ["rpt_ready"]
modes     = ["func", "capture", "bist"]
input_pct = [0.0, 45.0]

# Reports leave on the sample clock, valid 12 ns after it (50 - 12)
[[timing.port]]
name      = ["rpt_data*", "rpt_valid", "rpt_last"]
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 38.0]

# Ring and test port inputs get 45% of the ring clock period
[[timing.port]]
name      = ["ring_in", "ring_sync_in", "wsi", "select_wir", "shift_wr", "capture_wr", "update_wr"]
input_pct = [0.0, 45.0]

# Ring and test port outputs are valid 12 ns after the ring clock (40 - 12)
[[timing.port]]
name      = ["ring_out", "ring_sync_out", "wso"]
output_ns = [0.0, 28.0]

# Scan data on the sample and report pins keeps the test port's budgets
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_pct = [0.0, 45.0]
output_ns = [0.0, 28.0]

# Board driver and the 10 pF output load
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# ------------------------------------------------------------------
# Throughput
# The design is built with eight compare lanes, which the specification
# rates at one reply every two core cycles.  The product of interval and
# lanes stays at most 16.  The workload prints both figures from the
# status registers.
# ------------------------------------------------------------------

[[goal]]
figure = "bench_corr_cycles_per_reply"
max    = 2.0

[[goal]]
figure = "lane_cycles_per_reply"
value  = "bench_corr_cycles_per_reply * bench_corr_lanes"
max    = 16.0

# ------------------------------------------------------------------
# Outline
# Fixed at RTL freeze: a square core at 54% starting utilization,
# 2037.6 um a side, inside a die 2799.36 um square with the pad ring.
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 7836500.0
