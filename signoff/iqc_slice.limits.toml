# Carpo-IQC slice partition, limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-instance estimate of one slice

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889                  # 1.125 GHz at SS
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 4.0                    # 250 MHz scan clock of the slice's phase group, on the same pin
uncertainty_ns = [0.008, 0.120]

[limits]
ir_drop_pct = 0.3                  # slice's share of 15.2 mV (19 mV / 1.25) at 0.70 V; the top has 1.85

[routing]
top_layer = "M6"
top_supply_layer = "M6"
