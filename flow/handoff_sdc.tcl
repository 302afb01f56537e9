# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
if {[info exists ::env(HANDOFF_MACRO_LIBS)]} {
  foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
  }
}

# SIGN-OFF DATABASE
# Sign-off's own DEF, as it wrote it from the database that LVS traced and
# timing read, so that every name matches its netlists. The DEF stands in for
# that database file, which the router does not read.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PHYSICAL NETLIST
# Every instance of the database, with the supply pins, including the taps,
# fill and decaps that the logical netlist leaves out.
if {[info exists ::env(HANDOFF_PG_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
}

# ONE SDC A MODE
# The project's SDC derives its port budgets from the trees' mean arrival,
# so each mode's constraints are written out with those figures resolved.
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $::env(HANDOFF_OUT)
}
