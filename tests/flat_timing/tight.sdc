source constraints/carpo_iqc.sdc

# A setup uncertainty of a whole period leaves no clk path with positive slack
set_clock_uncertainty -setup 889 [get_clocks clk]
