set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
# The top is linked as sign-off links it, each slice as its own Liberty view
# of this corner, so that the port budgets count from the top's own registers.
set lib_dir $::env(FLAT_LIB_DIR)
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      append lib .gz
    }
    read_liberty $lib
  }
}
read_liberty $::env(FLAT_SRAM_LIB)
read_liberty $::env(FLAT_SLICE_LIB)

# NETLIST AND PARASITICS
# The slice's LEF makes it a block, which the mean clock arrival leaves out.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design carpo_iqc
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
write_sdc -digits 6 $out/budgets.sdc
