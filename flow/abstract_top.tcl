# LIBRARIES
# One corner a session, or the fast view takes the slow clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(VIEW_CORNER)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $::env(VIEW_SLICE_LIB)

read_db $::env(ABSTRACT_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# TIMING VIEW
# The routed top is timed on its extracted wires through its own trees and
# the slices' views of the same corner.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# SUPPLY STRAPS
# The abstract obstructs every occupied layer whole, which would hide the
# bump straps. M8 and M9 are written again with the straps' own shapes, so
# the chip sees where the block's supply metal lies and the gaps stay free.
# The bump pads are cut out of the straps, since an obstruction over a pin
# of the same layer can leave that pin unreachable.
proc cut_out {rect holes} {
  set pieces [list $rect]
  foreach hole $holes {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
        lappend kept $piece
        continue
      }
      set bottom [expr {max($y0, $hole_y0)}]
      set top [expr {min($y1, $hole_y1)}]
      if {$y0 < $hole_y0} {
        lappend kept [list $x0 $y0 $x1 $hole_y0]
      }
      if {$hole_y1 < $y1} {
        lappend kept [list $x0 $hole_y1 $x1 $y1]
      }
      if {$x0 < $hole_x0} {
        lappend kept [list $x0 $bottom $hole_x0 $top]
      }
      if {$hole_x1 < $x1} {
        lappend kept [list $hole_x1 $bottom $x1 $top]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# ABSTRACT
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set pads {M8 {} M9 {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $pads $layer]} {
          dict lappend pads $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set straps {M8 {} M9 {}}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {![dict exists $straps $layer]} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach piece [cut_out $rect [dict get $pads $layer]] {
          dict lappend straps $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            {*}[lmap value $piece {expr {$value / $micron}}]]
        }
      }
    }
  }
  dict for {layer shapes} $straps {
    if {![llength $shapes]} {
      error "no supply strap on $layer"
    }
    puts "$layer: [llength $shapes] strap shapes, [llength [dict get $pads $layer]] bump pads"
  }

  set handle [open $::env(ABSTRACT_LEF)]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set abstract {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
      set skip [dict exists $straps $layer]
    } elseif {$in_obstruction && $text eq "END"} {
      dict for {layer shapes} $straps {
        lappend abstract "    LAYER $layer ;" {*}$shapes
      }
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} {
      lappend abstract $line
    }
  }
  set handle [open $::env(ABSTRACT_LEF) w]
  puts $handle [join $abstract \n]
  close $handle
}
