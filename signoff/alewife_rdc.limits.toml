# Alewife-RDC limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_64x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Port environment, every port and mode

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AFE, west edge

[[timing.port]]
name = ["afe_valid", "afe_sample"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["afe_vga_code", "afe_offset_code"]
modes = ["func"]
output_ns = [0.0, 0.65]

# Detector, east edge

[[timing.port]]
name = ["det_valid", "det_sample", "det_bit"]
modes = ["func"]
output_ns = [0.0, 0.45]

# AHB-Lite, north edge

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.6]

# Throughput and timing-loop latency, measured by the testbench

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_loop_latency_cycles"
max = 14

# Outline at RTL freeze: 1.6:1, 50% starting utilization of the frozen
# synthesis with scan flops and macros (run signoff_3)

[[goal]]
figure = "die_area_um2"
max = 26430
