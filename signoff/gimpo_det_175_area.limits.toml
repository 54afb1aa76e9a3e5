# gimpo_det_175_area: the specification's limits of the 175 MHz area-recovery release (locked)

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 5.714
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.19]

# Port budgets
[[timing.port]]
name     = ["lane_*"]
modes    = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name      = ["stream_*"]
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput
[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_updates_per_cycle"
min    = 0.25

# Outline of release 1.1, kept: die 2,679.84 x 1,806.84 um
[[goal]]
figure = "die_area_um2"
max    = 4842100

# Full-load power, workload run: within 2% of release 2.3's 143.20 mW
[[goal]]
figure = "power_mw"
max    = 146.0

# Standard-cell area: at most release 2.2's
[[goal]]
figure = "cell_area_um2"
max    = 2142090
