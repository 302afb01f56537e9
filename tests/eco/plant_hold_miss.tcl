source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLANT_ODB_IN) 5_route.sdc
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CANDIDATE
# Hold repair's buffers in front of a register pin, which drive nothing else,
# are taken off nearest the pin first, counting 8 ps each at the fast corner
# (35 ps for an HB4xp67), until the pin's hold in func should miss by 10 ps.
# The estimated miss may not pass 25 ps, which is about what the stage's four
# delay cells a pin can mend. The pin that needs the fewest removals is taken.
set_mode func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PLANT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/plant.spef
read_spef $::env(RESULTS_DIR)/plant.spef
set near {}
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 80 -group_path_count 100000 -endpoint_path_count 1] {
  lappend near [list [get_property $end endpoint] [get_property $end slack]]
}
set best {}
foreach entry [lsort -real -index 1 $near] {
  set pin [lindex $entry 0]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match hold* [[$source getInst] getName]]} {
      break
    }
    set buffer [$source getInst]
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  set slack [lindex $entry 1]
  set count 0
  set taken 0.0
  foreach buffer $chain {
    if {$taken >= $slack + 10} {
      break
    }
    set taken [expr {$taken + ([string match HB4* [[$buffer getMaster] getName]] ? 35.0 : 8.0)}]
    incr count
  }
  if {$taken >= $slack + 10 && $taken <= $slack + 25 && ([llength $best] == 0 || $count < [llength [lindex $best 1]])} {
    set removed [lrange $chain 0 [expr {$count - 1}]]
    set source_net [[[lindex $removed end] findITerm A] getNet]
    set best [list $iterm $removed $source_net [get_full_name $pin] $slack]
  }
}
lassign $best iterm chain source_net pin_name slack
if {[llength $best] == 0} {
  utl::error FLW 160 "no register pin has hold buffers enough to miss hold"
}
utl::info FLW 161 "$pin_name, hold slack $slack, loses [llength $chain] buffers: [lmap buffer $chain {$buffer getName}]"

# EDIT
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
$iterm disconnect
$iterm connect $source_net
foreach buffer $chain {
  set output_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
if {[$source_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$source_net getWire]
}
global_route -end_incremental

# The port nets are routed afresh, as in the stage under test.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/plant_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 162 "routing after the plant left $violations violations"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 163 "nets are left open after the plant"
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db [file join $::env(RESULTS_DIR) $::env(PLANT_ODB_OUT)]
set out [open $::env(PLANT_PIN_FILE) w]
puts $out $pin_name
close $out
