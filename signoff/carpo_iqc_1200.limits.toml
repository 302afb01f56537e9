# Carpo-IQC top level, limits of the 1.2 GHz speed grade. They are the
# locked limits (signoff/carpo_iqc.limits.toml) with the clk period at 833 ps,
# the functional port budgets scaled by 833/889 and the grade's goals;
# nothing else differs.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the 16,000-instance estimate of the top's own logic

[timing]
max_delay_ns = 2.0                 # longest bound on a tck/clk crossing or the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833                  # 1.2 GHz at SS, the grade's period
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
input_ns = [0.0, 0.375]            # ADC interface one partition away, 400 ps x 833/889

[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.337]           # the equalizer abuts, 360 ps x 833/889

[[timing.port]]
name = ["pkt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.459]            # far sequencer, 490 ps x 833/889
output_ns = [0.0, 0.459]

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

# GRADE GOALS
# Release 1.3: the block's power in the functional workload at 1.2 GHz, and
# hold at least +5 ps at FF in every mode
[[goal]]
figure = "power_mw"
max = 103.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
