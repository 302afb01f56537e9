source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# Margins are in the library's time unit (ps on asap7).
set input_odb [env_or ECO_ODB_IN 5_route.odb]
set input_sdc [env_or ECO_SDC_IN 5_route.sdc]
set output_odb [file join $::env(RESULTS_DIR) $::env(ECO_ODB_OUT)]
set report_file $::env(ECO_REPORT)
set signoff_sdc $::env(ECO_SDC)
set modes $::env(ECO_MODES)
set delay_cell $::env(ECO_DELAY_CELL)
set hold_margin [env_or ECO_HOLD_MARGIN 0]
# Rerouting the port nets after the edit moves other ends by a few ps, so a
# stage may mend to a margin above the floor that it must leave.
set hold_floor [env_or ECO_HOLD_FLOOR $hold_margin]
set setup_margin [env_or ECO_SETUP_MARGIN 0]
set max_cells [env_or ECO_MAX_CELLS 4]
set allow_misses [env_or ECO_ALLOW_MISSES 0]
set extract_args [env_or ECO_EXTRACT_ARGS {}]
set spef_file [file join $::env(RESULTS_DIR) eco_routed.spef]
set started [clock seconds]

load_design $input_odb $input_sdc
set block [ord::get_db_block]

# TIMING MODES
# Each sign-off mode gets its own mode and a scene at each corner, with the
# sign-off constraints read as sign-off reads them. The flow's own mode is
# kept empty, since its SDC frees the test pins.
set_mode flow
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $signoff_sdc
  set_propagated_clock [all_clocks]
}

# The timer sees extracted wires only through a SPEF file.
proc load_extracted_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extract_args
  write_spef $::spef_file
  read_spef $::spef_file
}

# Worst slack of every endpoint under the limit, over all modes, as a dict of
# pin name to {slack mode}.
proc endpoint_slacks {delay corner limit {pin ""}} {
  set found {}
  set to {}
  if {$pin ne ""} {
    set to [list -to [get_pins $pin]]
  }
  foreach mode $::modes {
    set_mode $mode
    set ends [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1 {*}$to]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {$slack >= $limit} {
        continue
      }
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
        dict set found $name [list $slack $mode]
      }
    }
  }
  return $found
}

proc pin_slack {delay corner pin} {
  set found [endpoint_slacks $delay $corner 1e30 $pin]
  if {[dict exists $found $pin]} {
    return [dict get $found $pin]
  }
  return {inf none}
}

proc cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc format_slack {slack} {
  if {$slack eq "inf"} {
    return "unconstrained"
  }
  return [format %.2f $slack]
}

set cells_before [cell_count $block]
define_process_corner -ext_model_index 0 X
load_extracted_parasitics

# MISSES
set hold_misses [endpoint_slacks min fast $hold_margin]
set setup_misses [endpoint_slacks max slow $setup_margin]
utl::info FLW 140 "hold misses under $hold_margin at the fast corner: [dict size $hold_misses]"
utl::info FLW 141 "setup misses under $setup_margin at the slow corner: [dict size $setup_misses]"

set report [open $report_file w]
puts $report "Input: $input_odb"
puts $report "Output: $::env(ECO_ODB_OUT)"
puts $report "Modes: $modes"
puts $report "Hold margin: $hold_margin at the fast corner, none left under $hold_floor. Setup margin: $setup_margin at the slow corner."
puts $report ""

if {[dict size $hold_misses] == 0} {
  file copy -force [file join $::env(RESULTS_DIR) $input_odb] $output_odb
  puts $report "No hold miss: the database is unchanged ($cells_before cells besides fillers)."
  foreach {pin result} $setup_misses {
    lassign $result slack mode
    puts $report "Setup miss left: $pin, $mode, slack [format_slack $slack]"
    utl::warn FLW 142 "setup miss left at $pin in $mode: [format_slack $slack]"
  }
  close $report
  utl::info FLW 143 "no edit, [expr {[clock seconds] - $started}] s"
  if {[dict size $setup_misses] > 0 && !$allow_misses} {
    utl::error FLW 144 "[dict size $setup_misses] setup misses are left"
  }
  exit 0
}

# EDIT
# Fillers go first, so that the new cells find room beside their pins.
remove_fillers
source [env_or FASTROUTE_TCL $::env(PLATFORM_DIR)/fastroute.tcl]
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set added {}
set changes {}
set unmended {}
set hold_order [lsort -real -index 1 [lmap {pin result} $hold_misses { list $pin [lindex $result 0] [lindex $result 1] }]]
foreach miss $hold_order {
  lassign $miss pin hold_before hold_mode
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend unmended [list $pin $hold_mode $hold_before "not an instance pin"]
    continue
  }
  set setup_before [lindex [pin_slack max slow $pin] 0]
  if {$setup_before ne "inf" && $setup_before <= $setup_margin} {
    lappend unmended [list $pin $hold_mode $hold_before "no setup slack ([format_slack $setup_before])"]
    continue
  }

  # Delay cells go in one at a time right at the pin, while hold is short
  # and setup at the slow corner holds in every mode.
  set box [$iterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set cells {}
  set hold_now $hold_before
  set reason "the limit is $max_cells cells"
  while {$hold_now < $hold_margin && [llength $cells] < $max_cells} {
    set cell [insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -location $location \
      -buffer_name eco_hold -net_name eco_hold]
    set inst [sta::sta_to_db_inst $cell]
    set setup_now [lindex [pin_slack max slow $pin] 0]
    if {$setup_now ne "inf" && $setup_now < $setup_margin} {
      remove_buffers [list $cell]
      set reason "setup would fall to [format_slack $setup_now]"
      break
    }
    lappend cells [$inst getName]
    lappend added $inst
    set hold_now [lindex [pin_slack min fast $pin] 0]
  }
  if {[llength $cells] == 0} {
    lappend unmended [list $pin $hold_mode $hold_before $reason]
    continue
  }
  lappend changes [list $pin $hold_mode $hold_before $setup_before $cells]
  utl::info FLW 145 "$pin: [llength $cells] x $delay_cell, hold [format_slack $hold_before] to [format_slack $hold_now] before routing"
}

if {[llength $added] == 0} {
  file copy -force [file join $::env(RESULTS_DIR) $input_odb] $output_odb
  puts $report "No delay cell could be added: the database is unchanged ($cells_before cells besides fillers)."
  foreach miss $unmended {
    lassign $miss pin mode slack reason
    puts $report "Hold miss not mended: $pin, $mode, slack [format_slack $slack], $reason"
    utl::warn FLW 153 "hold miss not mended at $pin in $mode: [format_slack $slack], $reason"
  }
  close $report
  if {!$allow_misses} {
    utl::error FLW 154 "[llength $unmended] hold misses are not mended"
  }
  exit 0
}

# PLACEMENT
# Every other cell is locked, so that legalisation moves only the new ones.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The nets on both sides of each new cell lose their old wires, which still
# run to the pin that the cell took over.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A second detailed routing pass over the old port wires leaves some port
# nets at the die edge open (twelve opens and three ties at the north edge of
# this top, even for three new cells in the core), and rerouting only those
# spreads the opens to their neighbours. Every port net is therefore routed
# afresh from its guide, as in the first pass, which closes them.
set port_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr port_nets
  }
}
utl::info FLW 152 "wires taken off: [llength $touched] nets at the new cells, $port_nets port nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 146 "detailed routing after the edit left $violations violations"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas > 0} {
  utl::error FLW 147 "detailed routing after the edit left $antennas antenna violations"
}

# Every net is checked, not only the rerouted ones, since port nets far from
# the edit have been left open before.
if {![design_is_routed -verbose]} {
  utl::error FLW 148 "nets are left open after the edit"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
load_extracted_parasitics
set hold_left [endpoint_slacks min fast $hold_floor]
set setup_left [endpoint_slacks max slow $setup_margin]

puts $report "Delay cell: $delay_cell. Routing violations after the edit: $violations."
puts $report ""
puts $report [format "%-48s %-8s %12s %12s %-28s %12s %12s" Endpoint Mode "Hold before" "Setup before" "Cells added" "Hold after" "Setup after"]
foreach change $changes {
  lassign $change pin mode hold_before setup_before cells
  set hold_after [lindex [pin_slack min fast $pin] 0]
  set setup_after [lindex [pin_slack max slow $pin] 0]
  puts $report [format "%-48s %-8s %12s %12s %-28s %12s %12s" $pin $mode [format_slack $hold_before] \
    [format_slack $setup_before] "[llength $cells] x $delay_cell" [format_slack $hold_after] [format_slack $setup_after]]
}
puts $report ""
foreach miss $unmended {
  lassign $miss pin mode slack reason
  puts $report "Hold miss not mended: $pin, $mode, slack [format_slack $slack], $reason"
}
foreach {pin result} $hold_left {
  lassign $result slack mode
  puts $report "Hold miss left: $pin, $mode, slack [format_slack $slack]"
  utl::warn FLW 149 "hold miss left at $pin in $mode: [format_slack $slack]"
}
foreach {pin result} $setup_left {
  lassign $result slack mode
  puts $report "Setup miss left: $pin, $mode, slack [format_slack $slack]"
  utl::warn FLW 142 "setup miss left at $pin in $mode: [format_slack $slack]"
}
puts $report "Cells besides fillers: $cells_before before, [cell_count $block] after."
close $report

write_db $output_odb
utl::info FLW 150 "[llength $added] cells added at [llength $changes] endpoints, [expr {[clock seconds] - $started}] s"
if {([dict size $hold_left] > 0 || [dict size $setup_left] > 0) && !$allow_misses} {
  utl::error FLW 151 "[dict size $hold_left] hold and [dict size $setup_left] setup misses are left"
}
