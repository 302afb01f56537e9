set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set pitch [expr {round($::env(TOP_BUMP_PITCH) * $dbu)}]
set half_pad [expr {round($::env(TOP_BUMP_PAD) * $dbu / 2)}]

# SUPPLY PINS
# Bumps sit on a square grid that starts half a pitch from the die's
# south-west corner, VDD where i + j is even and VSS where it is odd. Each
# bump feeds the M9 straps of its own net under its pad, and those pieces of
# strap are the top's supply pins, so that the grid is fed where the bumps are.
set count 0
for {set i 0} {[$die xMin] + $pitch / 2 + $i * $pitch + $half_pad <= [$die xMax]} {incr i} {
  for {set j 0} {[$die yMin] + $pitch / 2 + $j * $pitch + $half_pad <= [$die yMax]} {incr j} {
    set x [expr {[$die xMin] + $pitch / 2 + $i * $pitch}]
    set y [expr {[$die yMin] + $pitch / 2 + $j * $pitch}]
    set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set landed 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [expr {max([$box xMin], $x - $half_pad)}]
        set x1 [expr {min([$box xMax], $x + $half_pad)}]
        set y0 [expr {max([$box yMin], $y - $half_pad)}]
        set y1 [expr {min([$box yMax], $y + $half_pad)}]
        if {$x0 < $x1 && $y0 < $y1} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
          $pin setPlacementStatus FIRM
          incr landed
        }
      }
    }
    if {$landed == 0} {
      utl::error FLW 50 "bump $i $j of $name finds no M9 strap of its net under its pad"
    }
    incr count
  }
}
utl::info FLW 51 "$count supply bumps"
