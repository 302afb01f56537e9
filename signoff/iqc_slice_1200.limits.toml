# Carpo-IQC slice partition, limits of the 1.2 GHz speed grade. They are the
# locked limits (signoff/iqc_slice.limits.toml) with the clk period at 833 ps
# and the grade's goals; nothing else differs.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-instance estimate of one slice

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833                  # 1.2 GHz at SS, the grade's period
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

# GRADE GOALS
# Release 1.3: hold at least +5 ps at FF in every mode
[[goal]]
figure = "hold_slack_ns"
min = 0.005
