# LIBRARIES
# Power is taken at the typical corner, as sign-off takes it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
foreach lib [expr {[info exists ::env(IR_LIBS)] ? $::env(IR_LIBS) : {}}] {
  read_liberty $lib
}

read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The kit gives M8 and M9 no resistance, so the extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# LOAD
# No simulation exists yet, so every pin but the clocks toggles at an assumed
# rate, and macros carry a fixed power each.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
set fixed [dict create]
foreach {pattern watts} $::env(IR_MACRO_POWER) {
  foreach inst [get_cells -hierarchical $pattern] {
    dict set fixed [get_full_name $inst] $watts
  }
}
report_power
report_power -highest_power_instances 8

# CLOCK NETS
# With ideal clocks each clock net's switching is counted at its one driver,
# a hot spot of several milliwatts that the tree will not have. It is moved to
# the net's sinks by their pin capacitance, where the tree's last buffers will
# stand. A slice's clock pin carries its whole internal clock net.
proc pin_capacitance {pin} {
  set cell [get_cells -of_objects $pin]
  set port [get_lib_pins [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
  return [get_property $port capacitance]
}

set scene [sta::cmd_scene]
set loads [dict create]
set clock_nets [lsort -unique [lmap net [get_nets -of_objects [all_registers -clock_pins]] {get_full_name $net}]]
foreach net $clock_nets {
  set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $sinks] < 2} {
    continue
  }
  set driver [get_full_name [get_cells -of_objects $drivers]]
  lassign [sta::instance_power [get_cells $driver] $scene] internal switching leakage
  dict set fixed $driver [expr {$internal + $leakage}]
  set total_capacitance 0.0
  foreach pin $sinks {
    set total_capacitance [expr {$total_capacitance + [pin_capacitance $pin]}]
  }
  foreach pin $sinks {
    set share [expr {$switching * [pin_capacitance $pin] / $total_capacitance}]
    set sink [get_full_name [get_cells -of_objects $pin]]
    dict set loads $sink [expr {[dict exists $loads $sink] ? [dict get $loads $sink] + $share : $share}]
  }
  utl::info FLW 84 [format "clock net %s: %.3f mW spread over %d sinks" $net [expr {$switching * 1e3}] [llength $sinks]]
}
dict for {sink share} $loads {
  if {[dict exists $fixed $sink]} {
    dict set fixed $sink [expr {[dict get $fixed $sink] + $share}]
  } else {
    dict set fixed $sink [expr {[lindex [sta::instance_power [get_cells $sink] $scene] 3] + $share}]
  }
}
dict for {inst watts} $fixed {
  set_pdnsim_inst_power -inst $inst -power $watts
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_mm2 [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2) / 1e6}]
set power [sta::design_power [sta::cmd_scene]]
set macro_total 0.0
foreach {pattern watts} $::env(IR_MACRO_POWER) {
  set macro_total [expr {$macro_total + $watts * [llength [get_cells -hierarchical $pattern]]}]
}
set total [expr {[lindex $power 3] - [lindex $power 19] + $macro_total}]
utl::info FLW 80 [format "power %.3f mW (macros %.3f mW), %.2f W/mm2 over the core" \
  [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {$total / $core_mm2}]]
set report [open $::env(IR_OUT)/power_mw.txt w]
puts $report [format %.4f [expr {$total * 1e3}]]
close $report

# SOURCES
# With a bump pitch, each net is fed at its bumps' pads on the grid's top
# layer; without one, over every strap of that layer.
proc bump_sources {net file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pitch $::env(IR_BUMP_PITCH)
  set pad $::env(IR_BUMP_PAD)
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set channel [open $file w]
  set count 0
  for {set i 0} {$pitch / 2.0 + $i * $pitch + $pad / 2.0 <= $width} {incr i} {
    for {set j 0} {$pitch / 2.0 + $j * $pitch + $pad / 2.0 <= $height} {incr j} {
      if {(($i + $j) % 2 == 0) == ($net eq "VDD")} {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" \
          [expr {$pitch / 2.0 + $i * $pitch}] [expr {$pitch / 2.0 + $j * $pitch}] $pad $volts]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# DROP
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv]
  if {[info exists ::env(IR_BUMP_PITCH)]} {
    set count [bump_sources $net $::env(IR_OUT)/$net.vsrc]
    utl::info FLW 81 "$net fed at $count bumps"
    lappend options -vsrc $::env(IR_OUT)/$net.vsrc
  } else {
    lappend options -source_type FULL
  }
  analyze_power_grid {*}$options
}

# LIMIT
set worst 0.0
foreach net {VDD VSS} {
  set channel [open $::env(IR_OUT)/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
}
set worst_mv [expr {$worst * 1e3}]
utl::info FLW 82 [format "worst static drop %.2f mV (%.2f %%), limit %.2f mV" \
  $worst_mv [expr {$worst_mv / 7.0}] $::env(IR_LIMIT_MV)]
if {$worst_mv > $::env(IR_LIMIT_MV)} {
  utl::error FLW 83 [format "static drop %.2f mV exceeds %.2f mV" $worst_mv $::env(IR_LIMIT_MV)]
}
