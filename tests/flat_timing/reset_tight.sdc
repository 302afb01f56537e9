source constraints/carpo_iqc.sdc

# A bound of 100 ps from rst_n leaves the gated outputs no time
set_max_delay 100 -ignore_clock_latency -from [get_ports rst_n]
