# NOISE CURES
# The router buffers nets into and over hardened blocks against crosstalk,
# which no limit of ours asks for: 4,665 buffers on 4,579 nets of the 1.1 top
# after global routing (RSZ-9972). Slew, load and timing repair stay.
set_signoff_parts -noise_cures 0
puts "router settings: [get_signoff_parts]"
