# Esterhazy-SBM subblock merge and affine motion unit: the specification's limits
kind = "block"
kit = "asap7"

# planned size corrected from about 50,000 to about 145,000 cells after
# synthesis at LANES = 4; the setting is twice that, as a ceiling
cells = 290000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register clock, 450 MHz from the same PLL, timed synchronously with clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz on both clock inputs
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# CU commands: 65% of the period is spent outside the block
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# regular-CU motion and affine AMVP control points
[[timing.port]]
name = ["mv_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# subblock motion stream
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# frame-store DMA streams
[[timing.port]]
name = ["col_*", "tmv_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# AXI4-Lite, on reg_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# drivers and loads of every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# static IR drop budget of each macro
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.2

# sustained 8x8 subblock merge CUs, average cycles per CU
[[goal]]
figure = "bench_cu8x8_cycles"
max = 16.0

# one 128x128 affine CU at four lanes, 1,024 / LANES cycles
[[goal]]
figure = "bench_affine128_cycles"
max = 256

# one 128x128 subblock merge CU that takes the SbTMVP candidate, at four
# lanes, 1,024 / LANES cycles
[[goal]]
figure = "bench_sbtmvp128_cycles"
max = 256

# outline at RTL freeze: 1.5 times as tall as wide, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62500
