set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set margin 1.080

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  utl::error FLW 1 "expected two fakeram7_64x256 in the slice, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($tech_dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($tech_dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

# DIE SIZE
# The cell area of the netlist is scaled by the growth that scan, the clock
# tree, taps and repair brought on the routed slice, and the narrowest width
# on the site grid whose core, less the SRAMs and their halos, holds that area
# at the target utilisation is taken. The height is set by the die-area goal,
# which the bands and the slice's height decide.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($tech_dbu * $tech_dbu)}]
  }
}
set target [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set routed_area [expr {$cell_area * $::env(SLICE_AREA_GROWTH)}]
set keepout_area [expr {($sram_width + $halo) * (2 * $sram_height + $halo)}]
set die_height $::env(SLICE_HEIGHT)
if {abs($die_height / (8 * $row_height) - round($die_height / (8 * $row_height))) > 1e-6} {
  utl::error FLW 4 "SLICE_HEIGHT $die_height is not a multiple of eight rows"
}

set die_width 20.0
while 1 {
  set free [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $keepout_area}]
  if {$free > 0 && $routed_area / $free <= $target} {
    break
  }
  set die_width [expr {$die_width + 8 * $site_width}]
}

# A width that the configuration gives takes the place of the rule's, as long
# as the expected utilisation stays within the band.
if {[info exists ::env(SLICE_WIDTH)] && $::env(SLICE_WIDTH) ne ""} {
  utl::info FLW 157 [format "slice width %.3f um by the rule, %.3f um as set" $die_width $::env(SLICE_WIDTH)]
  set die_width $::env(SLICE_WIDTH)
  set free [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $keepout_area}]
  set band [expr {$::env(SLICE_UTILIZATION_BAND) / 100.0}]
  if {abs($routed_area / $free - $target) > $band} {
    utl::error FLW 158 [format "slice width %.3f um gives %.1f%% expected, outside the band" $die_width [expr {100 * $routed_area / $free}]]
  }
}
set core_x0 [expr {round($margin / $site_width) * $site_width}]
set core_y0 [expr {4 * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$die_height - 4 * $row_height}]
utl::info FLW 2 [format "slice die %.3f x %.3f um, cell area %.1f um2, %.1f um2 expected after routing, %.1f%% expected" \
  $die_width $die_height $cell_area $routed_area [expr {100 * $routed_area / $free}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SRAM PLACEMENT
# Both SRAMs stand in the south-east corner, one above the other, unmirrored so
# that their pin edge faces west into the logic.
set sram_x [expr {floor(($core_x1 - $sram_width) / $site_width) * $site_width}]
set sram_y $core_y0
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set sram_y [expr {ceil(($sram_y + $sram_height) / $row_height) * $row_height}]
}

# PINS
# Each edge is filled evenly on the M5 tracks, west to east.
proc place_edge_pins {pins x0 x1 y} {
  set pitch 0.048
  set offset 0.012
  set count [llength $pins]
  set step [expr {($x1 - $x0) / ($count + 1)}]
  set index 1
  foreach pin $pins {
    set x [expr {$x0 + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# North edge, in sample order: input sample p is global sample 4k-3+p, output
# lane j is sample 4k+j, and I and Q alternate within each sample.
set north {smp_valid}
for {set offset -3} {$offset <= 3} {incr offset} {
  set p [expr {$offset + 3}]
  for {set bit 0} {$bit < 7} {incr bit} {
    set index [expr {7 * $p + $bit}]
    lappend north "smp_i\[$index\]" "smp_q\[$index\]"
  }
  if {$offset >= 0} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {8 * $offset + $bit}]
      lappend north "cor_i\[$index\]" "cor_q\[$index\]"
    }
  }
}
lappend north cor_valid
place_edge_pins $north $core_x0 $core_x1 $die_height

# South edge. The test, reset and clock pins stand west of the SRAMs, and the
# moment and coefficient pins under them, whose wires climb over the SRAMs on
# M5, since the SRAMs block M1 to M4 alone. With all of them west of the SRAMs
# global routing overflowed in the column beside the SRAMs.
set south_west [list rst_n test_mode scan_en {*}[bus_bits scan_in 4] {*}[bus_bits scan_out 4] \
  bist_mode bist_start bist_done {*}[bus_bits bist_fail 2]]
set south_east [list coef_valid {*}[bus_bits coef_index 4] {*}[bus_bits coef_value 12] \
  coef_commit coef_block_end {*}[bus_bits coef_window 7] \
  mom_valid {*}[bus_bits mom_index 4] {*}[bus_bits mom_data 32]]
place_edge_pins [concat $south_west [list clk]] $core_x0 [expr {$sram_x - $halo}] 0.0
place_edge_pins $south_east $sram_x $core_x1 0.0

set placed [concat $north $south_west [list clk] $south_east]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 3 "slice pin [$bterm getName] has no place on an edge"
  }
}
