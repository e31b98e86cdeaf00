# Burst timing aligner limits, release 1.4 with spare cells (the same limits as the released block)

kind = "block"
kit = "asap7"

# Planned 50,000 cells, ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# Clocks by mode
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 3.21502
uncertainty_ns = [0.008, 0.0965]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# North FFT input on clk_dsp
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.36]

# South IFFT output on clk_dsp
[[timing.port]]
name = "ifft_*"
modes = ["func"]
output_ns = [0.0, 0.36]

# East MAC port on clk_mac
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 1.45]
output_ns = [0.0, 1.45]

# West register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Neighbour drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full activity
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_128x64 = 3.5

# Sustained rate and preamble-to-payload latency
[[goal]]
figure = "bench_cycles_per_block"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline fixed at RTL freeze: die 402.740 x 103.685 um
[[goal]]
figure = "die_area_um2"
min = 41750
max = 41760
