# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
# The tree builder balances each group's tree on its own, with each slice's
# clock pin early by the slice's own latency, so the four trees end at
# different times. Buffers are added at the root of each early group until
# its slices' clock pins arrive within 10 ps of the latest group's, by the
# latest arrivals at the slow corner. Group 0's buffers delay the top's own
# registers with its slices.
proc latest_rise {pin} {
  with_output_to_variable text {report_arrival -scene slow [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    utl::error FLW 104 "no arrival of clk at $pin"
  }
  return $arrival
}

proc group_arrival {group} {
  set first [expr {2 * $group}]
  set second [expr {$first + 1}]
  return [expr {([latest_rise u_slice$first/clk] + [latest_rise u_slice$second/clk]) / 2.0}]
}

set block [ord::get_db_block]
set delay_master BUFx4_ASAP7_75t_R
set reference 0.0
foreach group {0 1 2 3} {
  set reference [expr {max($reference, [group_arrival $group])}]
}
foreach group {0 1 2 3} {
  set mux [$block findInst u_clock_mux$group.u_cell]
  lassign [$mux getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set before [group_arrival $group]
  while {$reference - [group_arrival $group] > 10.0 && $added < 10} {
    set net [[$mux findITerm Y] getNet]
    insert_buffer -net [$net getName] -buffer_cell $delay_master -buffer_name group${group}_delay \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 105 [format "group %d: %d delay buffers, slices from %.1f to %.1f ps against %.1f" \
    $group $added $before [group_arrival $group] $reference]
}
detailed_placement
estimate_parasitics -placement
