set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops off the chains (a top's TAP and synchronisers) match these patterns.
set plain_patterns {}
if {[info exists ::env(SCAN_PLAIN_FLOPS)]} {
  set plain_patterns $::env(SCAN_PLAIN_FLOPS)
}

proc stays_plain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# Every other DFFHQN becomes the SDFH of its size and threshold flavour. The cell is
# replaced rather than swapped, because the two masters differ in pins, and the
# new one takes the old name so that registers still pair with the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size flavour]
      || [stays_plain [$inst getName] $plain_patterns]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 10 "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${inst_name}_swap"

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# CHECK
set kept 0
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    if {[stays_plain [$inst getName] $plain_patterns]} {
      incr kept
    } else {
      utl::warn FLW 13 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
      incr left
    }
  }
}
utl::info FLW 11 "scan swap: $swapped flops replaced, $kept left plain off the chains"
if {$left > 0} {
  utl::error FLW 12 "$left flops have no scan twin"
}
