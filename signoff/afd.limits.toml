# Sardine-AFD: the specification's limits for the flat block afd
kind = "block"
kit = "sky130hd"

# planned size is about 37,000 placed instances; the ceiling is twice that
cells = 74000

# corners are the kit's defaults: ss_100C_1v60 (setup and hold), tt_025C_1v80, ff_n40C_1v95 (hold)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW per SRAM for the static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = "det_clk"
modes = ["acq"]
period_ns = 12.345
uncertainty_ns = [0.05, 0.371]

[[timing.clock]]
name = "det_clk"
modes = ["mon"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = "pll_clk"
modes = ["acq", "mon"]
period_ns = 12.345
uncertainty_ns = [0.05, 0.371]

[[timing.clock]]
name = "xtal_clk"
modes = ["acq", "mon"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = "smp_clk"
modes = ["acq", "mon"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = "axi_clk"
modes = ["acq", "mon"]
period_ns = 24.691
uncertainty_ns = [0.05, 0.741]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# west: samples and valids on smp_clk
[[timing.port]]
name = "smp_data"
modes = ["acq", "mon"]
input_ns = [0.0, 17.0]

[[timing.port]]
name = "smp_valid"
modes = ["acq", "mon"]
input_ns = [0.0, 17.0]

# east: format, locked and lock enables on det_clk
[[timing.port]]
name = "dec_*"
modes = ["acq", "mon"]
output_ns = [0.0, 5.6]

# north: AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["acq", "mon"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# throughput: one sample per selected channel every three det_clk cycles in acquisition
[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 333

# outline at RTL freeze: 46% starting utilization (507,076 um2 of cells and taps, 1,926,125 um2 of macros)
# at 1.5 times as tall as wide gives a die of 1,886.29 um by 2,829.43 um (5,337,125 um2)
[[goal]]
figure = "die_area_um2"
min = 5332000
max = 5342000
