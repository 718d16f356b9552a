# ---------------------------------------------------------------------------
# spol_150.limits.toml    Zeolite-SPOL 150 MHz grade limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 105000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = ["aclk"]
modes          = ["func"]
period_ns      = 13.332
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.23]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["sample_*"]
modes    = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.7]
output_ns = [0.0, 7.7]

# Scan ports, and every port in shift mode
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_spectrum"
max    = 512

[[goal]]
figure = "bench_bins_per_sideband"
min    = 256

# ---------------------------------------------------------------------------
# Outline, equal to the final revision's
# ---------------------------------------------------------------------------

# 2,919.00 um by 2,245.00 um, SRAMs included
[[goal]]
figure = "die_area_um2"
max    = 6553155
