# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM is clocked through the clock gate of its wrapper, so the tree sees
# the gate's CLK pin with the SRAM behind it and would balance that branch on
# its own. The gates come off the clock here and are hung on the register tree
# once it is built.
# The wrapper's ICGx1 drove the SRAM's 25 fF clock pin with a 400 ps slew, and
# ICGx4 still with 105 ps at SS, against 60 ps allowed at TT. The tree's repair
# leaves clock gates alone, so each gate is sized to ICGx2 here and drives the
# SRAM through a clock buffer of its own.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 90 "[$inst getName]/clk has no driver"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate_clock getNet] eq "NULL"} {
    utl::error FLW 91 "[$inst getName]/clk is driven by [$gate getName], not by a clocked gate"
  }
  utl::info FLW 92 "[$inst getName]/clk behind [$gate getName] ([[$gate getMaster] getName]) on [[$gate_clock getNet] getName]"
  lappend ::sram_clock_gates [$gate getName]
  $gate_clock disconnect
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "[$gate getName]_drive"]
  set buffered_net [odb::dbNet_create $block "[$inst getName]_clk"]
  $buffered_net setSigType CLOCK
  [$inst findITerm clk] disconnect
  [$inst findITerm clk] connect $buffered_net
  [$buffer findITerm Y] connect $buffered_net
  [$buffer findITerm A] connect $clock_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {[llength $::sram_clock_gates] != 2} {
  utl::error FLW 93 "expected two SRAM clock gates, found [llength $::sram_clock_gates]"
}
global_connect
