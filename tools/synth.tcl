lassign $argv top netlist sdc stages filelist
set blackboxes [lrange $argv 5 end]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {L R SL} {
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_64x256.lib
read_liberty $libs

# DFFHQx4 has no scan twin, so flops go to DFFHQN, for which the scan swap finds an SDFH.
# Scan flops, the kit's barred sizes and the unlabelled clock gates stay out of mapping.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
set_thread_count 4

# SOURCES
set files {}
foreach line [split [string trim [read [open $filelist]]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer BUFx2_ASAP7_75t_R

# BUILD
# The constraints take their port budgets from the sign-off library in /opt/signoff.
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $stages
write_netlist $netlist

report_design_area
report_cell_usage
report_checks -path_count 3
report_wns
report_tns
