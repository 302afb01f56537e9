# LOCKUP CLOCKS
# The tree builder clocks the lockups with the top's registers, about 240 ps
# after the slices' clock pins. In func a lockup's path into the next slice's
# scan_in is a half cycle, and that skew took it to -35 ps at SS. Each lockup
# is moved to the clock net of its launching group's first slice, and clock
# buffers left driving nothing are removed.
set block [ord::get_db_block]
set lockups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lockup_c\d_g\d\.u_cell$} [$inst getName]]} {
    lappend lockups [$inst getName]
  }
}
set moved 0
foreach name $lockups {
  set inst [$block findInst $name]
  regexp {_g(\d)\.} $name -> group
  set slice [$block findInst u_slice[expr {2 * ($group - 1)}]]
  set slice_net [[$slice findITerm clk] getNet]
  set clock [$inst findITerm CLK]
  set old_net [$clock getNet]
  if {$old_net eq $slice_net} {
    continue
  }
  $clock disconnect
  $clock connect $slice_net
  incr moved
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [lindex [$old_net getITerms] 0]
    set buffer [$driver getInst]
    if {![string match clkbuf* [$buffer getName]]} {
      break
    }
    set upstream [[$buffer findITerm A] getNet]
    utl::info FLW 110 "[$buffer getName] drives nothing now and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
}
utl::info FLW 111 "lockups moved to their slices' clock nets: $moved"

# GROUP BALANCE
# The group trees are then brought to the latest group's slice arrival.
source $::env(PROJECT_DIR)/flow/balance_cts_top.tcl

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Each
# data port gets one of its own where placement's repair left it none, and
# every port buffer is kept out of later repair. The clock ports feed the
# trees and the group muxes, and stay as they are.
set block [ord::get_db_block]
set clock_ports {clk tck scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  # The port keeps its own net, whose name the netlist gives the port, and
  # the cells move to the new one.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set cell_net [odb::dbNet_create $block "${name}_cells"]
  set buffer [odb::dbInst_create $block $port_buffer_master "${name}_port_buffer"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $cell_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $cell_net
  } else {
    [$buffer findITerm A] connect $cell_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
  utl::info FLW 107 "[$bterm getName] had no port buffer of its own"
}
global_connect
utl::info FLW 108 "port buffers: $added added, $kept kept"

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the balance
# buffers moved, so the SDC is read again and its clocks propagated again.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# TIMING REPAIR
# Setup and hold at both corners, with the routed slice's views, and the
# hold margin that the route's wires may take. Hold is repaired with the
# kit's slowest hold buffer too, which setup repair must not take: a hold miss
# of about 90 ps at an input register took six BUFx2 of 13 ps at FF, and takes
# three HB4xp67 of about 35 ps. Setup is repaired once more after hold.
repair_timing_helper -setup
set hold_cells [get_lib_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 109 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
