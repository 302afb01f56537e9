# SRAM CLOCK GATES
# Each gate joins the register tree one level above the leaf of its nearest
# register, because the gate's own delay into the SRAM is about one level of
# the tree, so the SRAM is clocked close to the registers. Registers behind a
# clock gate of their own are passed over, since the SRAM would then be
# clocked only when their gate is open.
set block [ord::get_db_block]

proc on_open_tree {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [on_open_tree $net]} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $net [$inst getName]]
    }
  }
}
foreach gate_name $::sram_clock_gates {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach register $registers {
    lassign $register x y net name
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $name]
    }
  }
  lassign $best distance leaf name
  set net [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  [$gate findITerm CLK] connect $net
  utl::info FLW 94 [format "%s/CLK on %s, above the leaf of %s (%.1f um)" $gate_name [$net getName] $name \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and
# setup repair had taken some of the placement's port buffers out or rebuilt
# them into logic (coef_commit, and the scan outputs that the chains share with
# functional loads). Each port gets a buffer of its own where it has none, and
# every port buffer is kept out of later repair.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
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
  utl::info FLW 97 "[$bterm getName] had no port buffer of its own"
}
global_connect
utl::info FLW 98 "port buffers: $added added, $kept kept"

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again. Its clock is created anew, and
# must be propagated again.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 95 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_clock_latency

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
set loads 0
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    incr loads
  }
}
utl::info FLW 96 "scan_en port net [$scan_enable getName] drives $loads pins"
