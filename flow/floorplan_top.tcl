set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set north_band $::env(TOP_NORTH_BAND)
set south_band $::env(TOP_SOUTH_BAND)
set west_column $::env(TOP_WEST_COLUMN)
set channel_limit $::env(TOP_CHANNEL_LIMIT)

# ROUTER SETTINGS
# Settings of the router's own, which the database keeps for every later step
if {![info exists ::env(ROUTER_SETTINGS)] || ![file exists $::env(ROUTER_SETTINGS)]} {
  utl::error FLW 155 "ROUTER_SETTINGS names no file of router settings"
}
source $::env(ROUTER_SETTINGS)

# SLICES
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqc_slice"} {
    lappend named [list [$inst getName] $inst]
  }
}
set slices {}
foreach pair [lsort -dictionary -index 0 $named] {
  lappend slices [lindex $pair 1]
}
if {[llength $slices] != 8} {
  utl::error FLW 40 "expected eight slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# DIE SIZE
# The height follows from the bands and the slice, the width from the 2:1
# outline, and the channels share what the slices and the west column leave,
# with one more channel's width left east of slice 7.
set die_height [expr {ceil(($north_band + $slice_height + $south_band) / (8 * $row_height)) * 8 * $row_height}]
set die_width [expr {ceil(2 * $die_height / (8 * $site_width)) * 8 * $site_width}]
set count [llength $slices]
set channel [expr {($die_width - $west_column - $count * $slice_width) / $count}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel > $channel_limit || $channel < 1.0} {
  utl::error FLW 41 [format "channels of %.3f um are outside 1 to %.1f um" $channel $channel_limit]
}
set core_x0 [expr {round(1.0 / $site_width) * $site_width}]
set core_y0 [expr {4 * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$die_height - 4 * $row_height}]
utl::info FLW 42 [format "top die %.3f x %.3f um, channels %.3f um" $die_width $die_height $channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SLICE PLACEMENT
# Slice 0 stands at the west, every slice upright with its sample pins north.
set slice_y [expr {ceil($south_band / $row_height) * $row_height}]
set slice_x $west_column
foreach inst $slices {
  set x [expr {round($slice_x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  set slice_x [expr {$slice_x + $slice_width + $channel}]
}

# CHANNELS
# The slices' pins are all on their north and south edges, so no cell needs
# to stand in a channel between two slices. At 833 ps the placement's repair
# put about 290 solver cells and buffers into the channel between slices 2
# and 3, 50 um up from the south band, against about 25 in release 1.2, and
# global routing overflowed there on the vertical layers (141% of what
# detailed routing can fill). Soft blockages keep global placement out of
# each channel, and leave legalisation free to use it.
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
  set west_box [[lindex $ordered $index] getBBox]
  set east_box [[lindex $ordered [expr {$index + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
utl::info FLW 43 "soft placement blockages in [expr {[llength $ordered] - 1}] channels"

# PINS
proc place_edge_pins {pins edge from to} {
  upvar die_width die_width die_height die_height
  set count [llength $pins]
  set step [expr {($to - $from) / ($count + 1)}]
  set index 1
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    switch $edge {
      north {
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $pin -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192}
      }
      south {
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $pin -layer M5 -location [list $along 0] -pin_size {0.024 0.192}
      }
      west {
        set along [expr {0.016 + round(($along - 0.016) / 0.064) * 0.064}]
        place_pin -pin_name $pin -layer M6 -location [list 0 $along] -pin_size {0.192 0.032}
      }
    }
    incr index
  }
}

# North edge, in the order of the pin table, which is the hand-off view.
set north {}
set table [open $::env(TOP_PIN_ORDER)]
gets $table
while {[gets $table line] >= 0} {
  lappend north [lindex [split $line ,] 1]
}
close $table
place_edge_pins $north north $core_x0 $core_x1

# West edge, packet streams above, TAP, test and reset below.
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $north $name] < 0 && ![string match *clk* $name] && [$bterm getSigType] eq "SIGNAL"} {
    lappend west $name
  }
}
set west [lsort -dictionary -decreasing $west]
place_edge_pins $west west $core_y0 $core_y1

# CLOCKS
# The clock and the four scan clocks enter side by side at the middle of the
# south edge, where the four group muxes stand.
set clock_pins {scan_clk0 scan_clk1 clk scan_clk2 scan_clk3}
set middle [expr {($core_x0 + $core_x1) / 2.0}]
place_edge_pins $clock_pins south [expr {$middle - 3.0}] [expr {$middle + 3.0}]

