# Carpo-IQC top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # twice the 16,000-instance estimate of the top's own logic

[timing]
max_delay_ns = 2.0                 # longest bound on a tck/clk crossing or the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889                  # 1.125 GHz at SS
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 4.0                    # 250 MHz, four phases 1 ns apart
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "tck"
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]            # ADC interface one partition away

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.360]           # the equalizer abuts

[[timing.port]]
name = ["pkt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]            # far sequencer
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]              # test controller, a quarter of the shift period
output_ns = [0.0, 1.0]

[limits]
ir_drop_pct = 1.85                 # top's share of 15.2 mV (19 mV / 1.25) at 0.70 V; the slice has 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_samples_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at RTL freeze: slices at 52% utilization (cells over the core less
# the SRAMs and their halos) with the frozen bands, west column and channels,
# 2:1, rounded to rows and sites
[[goal]]
figure = "die_area_um2"
max = 117500
