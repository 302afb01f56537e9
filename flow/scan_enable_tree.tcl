# Loads are taken in columns 6 um wide, alternately up and down, and every run
# of $fanout gets one buffer at its centre. Levels are added until the port
# drives no more than $fanout.
# The port buffer of the flow drives the enable, so the tree hangs below it.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > $fanout} {
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {$x / 6000}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $iterm $column $key $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]

  set drivers {}
  for {set start 0} {$start < [llength $placed]} {incr start $fanout} {
    set group [lrange $placed $start [expr {$start + $fanout - 1}]]
    set name "scan_en_l${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $load 3]
      incr sum_y [lindex $load 4]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
global_connect
utl::info FLW 23 "scan enable tree: $level levels"
