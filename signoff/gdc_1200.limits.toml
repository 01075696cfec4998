# gdc_1200: the specification's limits for the 1.2 GHz grade of the flat block
# Every limit is that of gdc except the core clock and the macro powers that
# the static drop assumes. The grade drops into the same place on the SoC, so
# the outline stays, and the port budgets stay in picoseconds because the
# neighbours' launch and wire times do not shrink with our clock.
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static drop assumes the macro powers of gdc scaled by 1.2 / 1.0625 and
# rounded to 0.1 mW (1.694 to 1.7, 0.904 to 0.9)
[power]
macro_mw = { fakeregfile_128x64 = 1.7, fakeram7_128x64 = 0.9 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# west source interface
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# east output interface
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.376]

# configuration
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput over the 256x256 workload
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 0.82

# the outline of gdc, fixed at its RTL freeze: a die of 172.26 x 108.54 um
[[goal]]
figure = "die_area_um2"
max = 18697.2
