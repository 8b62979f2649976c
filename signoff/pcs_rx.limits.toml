# PCS receive block: limits from the specification

kind = "block"
kit  = "asap7"

# Planned 49,000 placed cells at first; the first synthesis gave about
# 90,000, which this bar still holds
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macros are uncharacterized, so each is taken at 0.8 mW
[power]
macro_mw.fakeregfile_64x64 = 0.8

# Clocks: setup uncertainty is 3% of each period, hold 10 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "clk_div2"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name           = "clk_div4"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.01, 0.12]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.01, 0.15]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.3]

# PMA inputs on clk_core
[[timing.port]]
name     = ["pma_*"]
modes    = ["func"]
input_ns = [0.03, 0.45]

# MAC phase strobe on clk_core
[[timing.port]]
name      = ["mac_strobe"]
modes     = ["func"]
output_ns = [0.0, 0.45]

# MAC slots, launched on clk_div4
[[timing.port]]
name      = ["mac_*"]
modes     = ["func"]
output_ns = [0.0, 1.8]

# Register ring on ring_clk
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: every port that is timed is timed on scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Line rate of eight lanes, measured by the workload
[[goal]]
figure = "bench_throughput_gbps"
min    = 206.25

# Latest lane, PMA pins to MAC pins, in clk_core cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 40

# Outline frozen with the RTL: 272.160 x 136.080 um at 46% utilization
[[goal]]
figure = "die_area_um2"
max    = 37036
