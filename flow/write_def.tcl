read_db $::env(DEF_ODB)

# Every supply shape must reach the grid's pins.
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net
}

write_def $::env(DEF_OUT)
