set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set fanout 24

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 20 "only $total scan flops"
}

# CHAIN ORDER
# The flops are cut by x into four columns of equal count. Each chain climbs
# the west half of its column and comes back down the east half, so that it
# starts and ends near the south edge where its scan pins are.
set flops [lsort -integer -index 1 $flops]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }

  # A chain must not end on a synchroniser, whose first stage would then feed
  # the scan output straight from an asynchronous input.
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [string match -nocase *sync* [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 21 "chain $chain holds only synchroniser flops"
  }
  set tail [lindex $order $end]
  set order [lreplace $order $end $end]
  lappend order $tail
  lappend ordered $order
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [bterm_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $ordered $chain] {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # The scan output is tied low in the RTL: move the port onto the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 22 "scan chain $chain: [llength [lindex $ordered $chain]] flops"
}

# SCAN ENABLE TREE
set scan_enable [[[lindex $flops 0 0] findITerm SE] getNet]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
