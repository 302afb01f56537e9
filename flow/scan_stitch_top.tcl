set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set fanout 24
set strip [expr {2 * $dbu}]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 70 "only [llength $flops] scan flops at the top"
}

# REGIONS
# The slices' row splits the top into the west column, the north band and the
# south band. Channel flops join the band on their side of the row's middle.
set slice_x0 ""
set slice_y0 ""
set slice_y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqc_slice"} {
    set box [$inst getBBox]
    if {$slice_x0 eq "" || [$box xMin] < $slice_x0} {
      set slice_x0 [$box xMin]
    }
    set slice_y0 [$box yMin]
    set slice_y1 [$box yMax]
  }
}
set middle [expr {($slice_y0 + $slice_y1) / 2}]

# LOOP ORDER
# The loop climbs the west column from the scan pins, runs east along the north
# band and comes back west along the south band to slice 0's scan inputs. Each
# region is walked in strips 2 um wide, alternately one way and the other.
proc walk {members along across reverse strip} {
  set keyed {}
  foreach member $members {
    set position [lindex $member $along]
    if {$reverse} {
      set position [expr {-$position}]
    }
    set band [expr {$position / $strip}]
    set side [lindex $member $across]
    if {$band % 2} {
      set side [expr {-$side}]
    }
    lappend keyed [list [lindex $member 0] $band $side]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

set west {}
set north {}
set south {}
foreach flop $flops {
  lassign $flop inst x y
  if {$x < $slice_x0} {
    lappend west $flop
  } elseif {$y >= $middle} {
    lappend north $flop
  } else {
    lappend south $flop
  }
}
set loop [concat [walk $west 2 1 0 $strip] [walk $north 1 2 0 $strip] [walk $south 1 2 1 $strip]]

# CHAINS
# Flops are dealt round the four chains along the loop, so that every chain
# starts at the west pins, ends beside slice 0 and holds the same count to
# within one.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  for {set index $chain} {$index < [llength $loop]} {incr index $chains} {
    lappend order [lindex $loop $index]
  }

  # The scan port reaches slice 0 through its entry gate in the RTL: the
  # top's flops go between the port and the gate.
  set gate [$block findInst u_scan_gate_c$chain.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 71 "u_scan_gate_c$chain.u_cell is missing"
  }
  set slice_input [$gate findITerm A]
  set previous [$slice_input getNet]
  if {$previous eq "NULL"} {
    utl::error FLW 71 "u_scan_gate_c$chain.u_cell/A is unconnected"
  }
  $slice_input disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  $slice_input connect $previous
  utl::info FLW 72 "top scan chain $chain: [llength $order] flops into u_scan_gate_c$chain"
}

# SCAN ENABLE TREE
set scan_enable [[[lindex $flops 0 0] findITerm SE] getNet]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# CLOCK MUXES
source [file join [file dirname [info script]] clock_muxes_top.tcl]
