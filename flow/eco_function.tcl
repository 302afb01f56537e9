source $::env(SCRIPTS_DIR)/load.tcl

proc env_or {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set input_odb $::env(ECO_ODB_IN)
set input_sdc $::env(ECO_SDC_IN)
set output_odb [file join $::env(RESULTS_DIR) $::env(ECO_ODB_OUT)]
set report_file $::env(ECO_REPORT)
set signoff_sdc $::env(ECO_SDC)
set modes $::env(ECO_MODES)
set delay_cell $::env(ECO_DELAY_CELL)
set hold_margin [env_or ECO_HOLD_MARGIN 0]
set setup_margin [env_or ECO_SETUP_MARGIN 0]
set extract_args [env_or ECO_EXTRACT_ARGS {}]
set logic_only [env_or ECO_LOGIC_ONLY 0]
set spef_file [file join $::env(RESULTS_DIR) eco_function.spef]
set started [clock seconds]

load_design $input_odb $input_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The patch: new registers, changed data pins, cone cells and their leaves
source $::env(ECO_CONES)

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
  return [expr {[[$inst getMaster] isBlock] || [is_register $inst]}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 200 "no instance $name in the released database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 201 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc count_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

set cells_before [count_cells]
set report [open $report_file w]
puts $report "Input: $input_odb, $cells_before cells besides fillers"

# CHANGED DATA PINS
# Each changed register keeps its place and its name. Only its data pin
# moves to the patched cone.
set sink_iterms {}
foreach sink $eco_sinks {
  lassign $sink name pin net
  if {[lsearch -exact -index 0 $eco_new_registers $name] >= 0} {
    continue
  }
  lappend sink_iterms [find_iterm [find_inst $name] $pin]
}

# OLD CONES
# The cone of each changed pin is traced back to registers, macros and ports.
# A cell goes only when every load it drives lies in the cone or is a
# changed pin, so logic shared with unchanged registers stays.
set candidates [dict create]
set stack {}
foreach iterm $sink_iterms {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend stack $net
  }
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst] || [dict exists $candidates $inst]} {
    continue
  }
  dict set candidates $inst 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend stack [$input getNet]
    }
  }
}

set sink_set [dict create]
foreach iterm $sink_iterms {
  dict set sink_set $iterm 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $candidates] {
    set keep 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        set keep 1
      }
      foreach load [$net getITerms] {
        if {$load eq $output || [dict exists $sink_set $load]} {
          continue
        }
        if {![dict exists $candidates [$load getInst]]} {
          set keep 1
        }
      }
    }
    if {$keep} {
      dict unset candidates $inst
      set changed 1
    }
  }
}

# Nets that lose or gain pins are rerouted later.
set touched [dict create]
foreach inst [dict keys $candidates] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

# EDIT
if {!$logic_only} {
  remove_fillers
  source [env_or FASTROUTE_TCL $::env(PLATFORM_DIR)/fastroute.tcl]
  global_route -start_incremental
}

set removed_names {}
foreach inst [dict keys $candidates] {
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
foreach iterm $sink_iterms {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
  $iterm disconnect
}
utl::info FLW 202 "old cones: [llength $removed_names] cells removed at [llength $sink_iterms] data pins"

# Leaves map to the nets of the released database. A port is read after its
# input buffer.
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind owner pin
  switch $kind {
    port {
      set bterm [$block findBTerm $owner]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 203 "no port $owner"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
      }
      dict set nets $name $net
    }
    pin {
      set iterm [find_iterm [find_inst $owner] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_leaf_[dict size $nets]"]
        $iterm connect $net
      }
      dict set nets $name $net
    }
    new {
    }
  }
}

proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block "eco_net_[dict size $::nets]"]
  }
  return [dict get $::nets $name]
}

# NEW CELLS
# Registers keep the RTL's names and become scan flops like every chain flop.
# Other cells take new names.
set added {}
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master connections partners
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    utl::error FLW 204 "no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    if {$pin ne "CLK"} {
      [find_iterm $inst $pin] connect [patch_net $net]
    }
  }
  lappend added $inst
  lappend new_registers [list $inst $partners]
}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco[string trim $name _]"]
  foreach {pin net} $connections {
    [find_iterm $inst $pin] connect [patch_net $net]
  }
  lappend added $inst
}
foreach sink $eco_sinks {
  lassign $sink name pin net
  if {[lsearch -exact -index 0 $eco_new_registers $name] >= 0} {
    continue
  }
  [find_iterm [find_inst $name] $pin] connect [patch_net $net]
}
foreach name [dict keys $nets] {
  set net [dict get $nets $name]
  if {[$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] 1
  }
}
utl::info FLW 205 "patch: [llength $added] cells added, [llength $new_registers] of them registers"

# PLACEMENT
# Each new cell starts at the mean of the released pins it connects to, and
# cells that reach only new cells settle between their neighbours.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new $inst 1
}
set anchors [dict create]
set neighbours [dict create]
set all_x 0.0
set all_y 0.0
set all_count 0
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new $other_inst]} {
        lappend moving $other_inst
      } else {
        set centre [inst_centre $other_inst]
        lappend fixed $centre
        set all_x [expr {$all_x + [lindex $centre 0]}]
        set all_y [expr {$all_y + [lindex $centre 1]}]
        incr all_count
      }
    }
  }
  dict set anchors $inst $fixed
  dict set neighbours $inst $moving
}
if {$all_count == 0} {
  utl::error FLW 206 "the patch connects to no released cell"
}
set position [dict create]
foreach inst $added {
  dict set position $inst [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach point [dict get $anchors $inst] {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    foreach other [dict get $neighbours $inst] {
      set point [dict get $position $other]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN
# A new register takes the clock net of the nearest released register on its
# clock. The first one follows that register in its chain, so the chain keeps
# its phase group, and the others follow the first. Scan flops invert, so an
# even number of new flops in one chain keeps the polarity of every bit.
proc scan_successor {inst} {
  set net [[find_iterm $inst QN] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return "NULL"
}

set chain_changes {}
foreach entry $new_registers {
  lassign $entry inst partners
  lassign [dict get $position $inst] x y
  set best "NULL"
  set best_distance 1e30
  foreach name $partners {
    set partner [find_inst $name]
    if {![regexp {^SDFH} [[$partner getMaster] getName]] || [scan_successor $partner] eq "NULL"} {
      continue
    }
    lassign [inst_centre $partner] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $partner
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 207 "no scan flop on the clock of [$inst getName]"
  }
  set clock_net [[find_iterm $best CLK] getNet]
  [find_iterm $inst CLK] connect $clock_net
  dict set touched [$clock_net getName] 1
  [find_iterm $inst SE] connect [[find_iterm $best SE] getNet]
  dict set touched [[[find_iterm $best SE] getNet] getName] 1

  set before $best
  if {[llength $chain_changes] > 0} {
    set before [find_inst [lindex $chain_changes end 0]]
  }
  set chain_net [[find_iterm $before QN] getNet]
  set next [scan_successor $before]
  $next disconnect
  $next connect [[find_iterm $inst QN] getNet]
  [find_iterm $inst SI] connect $chain_net
  dict set touched [$chain_net getName] 1
  lappend chain_changes [list [$inst getName] [$before getName] [[$next getInst] getName] [$clock_net getName]]
  utl::info FLW 209 "[$inst getName]: clock [$clock_net getName], chain after [$before getName]"
}

# Nets left without a driver or a load are taken out.
set dropped_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}

# Every net that the edit touched must still have a driver, so that no kept
# cell is left with an open input.
set undriven {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set driven 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven && [net_driver $net] eq "NULL"} {
    lappend undriven $name
  }
}
if {[llength $undriven] > 0} {
  utl::error FLW 214 "[llength $undriven] nets are left without a driver, [lindex $undriven 0] first"
}

puts $report "Cells removed: [llength $removed_names]"
puts $report "Cells added: [llength $added] ([llength $new_registers] registers)"
puts $report "Data pins moved: [llength $sink_iterms]"
puts $report "Nets emptied and removed: $dropped_nets"
foreach change $chain_changes {
  lassign $change name before after clock
  puts $report "New register $name: clock net $clock, chain $before -> $name -> $after"
}

if {$logic_only} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $::env(ECO_NETLIST_OUT)
  close $report
  utl::info FLW 210 "netlist written, [expr {[clock seconds] - $started}] s"
  exit 0
}

# Every released cell is fixed, so that global placement spreads only the
# new cells over the room that the old cones and the fillers left, and
# legalisation moves nothing else.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY) -pad_left 0 -pad_right 0
detailed_placement

# REPAIR
# The patch comes with synthesis's sizes and no buffers on its large fanouts.
# Released cells are not to be touched, so repair sizes and buffers only the
# patch and the released nets it loads, with the flow's setup margin.
set released [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set released $inst [[$inst getMaster] getName]
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_last_gasp

# Repair can take out and rebuild patch cells, so the patch is listed anew.
set patch_before [llength $added]
set added {}
set is_new [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released $inst]} {
    lappend added $inst
    dict set is_new $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

# No released cell may have changed its master or its place.
set altered 0
foreach inst [dict keys $released] {
  if {[[$inst getMaster] getName] ne [dict get $released $inst]} {
    incr altered
  }
}
if {$altered > 0} {
  utl::error FLW 215 "repair changed $altered released cells"
}
puts $report "Patch cells after repair: [llength $added] (before: $patch_before)"

set displacement 0.0
foreach inst $added {
  if {![dict exists $position $inst]} {
    continue
  }
  lassign [dict get $position $inst] x y
  lassign [inst_centre $inst] px py
  set displacement [expr {max($displacement, (abs($px - $x) + abs($py - $y)) / $dbu)}]
}
puts $report [format "Largest move from the start point: %.1f um" $displacement]
if {[env_or ECO_STOP_AFTER ""] eq "place"} {
  write_def $::env(ECO_DEF_OUT)
  close $report
  exit 0
}

# ROUTING
# Detailed routing over the released port wires leaves port nets at the
# north edge open (43 opens on M1 in a first try, as in the released hold
# ECO), so every port net is routed afresh from its guide as well.
set port_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0 && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr port_nets
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_function_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]

# A further call goes on from the wires of the last one.
for {set call 2} {$call <= 3 && $violations > 0} {incr call} {
  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]
}
puts $report "Nets rerouted: [dict size $touched], $port_nets of them port nets. Routing violations: $violations"
if {$violations > 0} {
  utl::error FLW 211 "detailed routing after the patch left $violations violations"
}

# Rerouted long nets can break the antenna rules again.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log]
if {$antennas > 0} {
  repair_antennas
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log]
}
puts $report "Antenna violations after routing: $antennas"
if {$antennas > 0 || [detailed_route_num_drvs] > 0} {
  utl::error FLW 216 "antenna repair left $antennas antenna and [detailed_route_num_drvs] routing violations"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 212 "nets are left open after the patch"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# TIMING OF THE CHANGED PATHS
# Each sign-off mode gets a scene at each corner on extracted wires, and the
# changed data pins, the new registers and the scan inputs that the new
# registers drive are checked against the flow's margins.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extract_args
write_spef $spef_file
read_spef $spef_file

proc worst_slack {delay corner pin} {
  set worst inf
  foreach mode $::modes {
    set_mode $mode
    set paths [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -to [get_pins $pin] \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "inf" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set checked {}
foreach iterm $sink_iterms {
  lappend checked "[$iterm getInst] [[$iterm getMTerm] getName]"
}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  lappend checked "$inst D" "$inst SI"
}
foreach change $chain_changes {
  lappend checked "[find_inst [lindex $change 2]] SI"
}
set setup_worst inf
set hold_worst inf
set setup_misses 0
set hold_misses 0
foreach item $checked {
  lassign $item inst pin
  set name "[$inst getName]/$pin"
  set setup [worst_slack max slow $name]
  set hold [worst_slack min fast $name]
  if {$setup ne "inf" && ($setup_worst eq "inf" || $setup < $setup_worst)} {
    set setup_worst $setup
  }
  if {$hold ne "inf" && ($hold_worst eq "inf" || $hold < $hold_worst)} {
    set hold_worst $hold
  }
  if {$setup ne "inf" && $setup < $setup_margin} {
    incr setup_misses
    puts $report "Setup below margin: $name [format %.2f $setup]"
  }
  if {$hold ne "inf" && $hold < $hold_margin} {
    incr hold_misses
    puts $report "Hold below margin: $name [format %.2f $hold]"
  }
}
puts $report "Changed endpoints checked: [llength $checked], worst setup $setup_worst at SS, worst hold $hold_worst at FF"

write_db $output_odb
puts $report "Cells besides fillers: $cells_before before, [count_cells] after"
close $report
utl::info FLW 213 "patch placed and routed, [expr {[clock seconds] - $started}] s"
