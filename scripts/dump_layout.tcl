read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
fconfigure $out -buffersize 1000000
puts $out "U\t[$block getDefUnits]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list I [$inst getName] [$master getName] [$master getWidth] [$master getHeight] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getPlacementStatus]] \t]
}

# NETS
# Each pin is written with its direction and the centre of its shapes, so
# that a net's extent can be taken without the routing.
if {[info exists ::env(DUMP_NETS)] && $::env(DUMP_NETS)} {
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    puts $out [join [list N [$net getName] $type] \t]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      puts $out [join [list T [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType] $x $y] \t]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $out [join [list B [$bterm getName] [$bterm getIoType] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
    }
  }
}
puts $out "E"
close $out
