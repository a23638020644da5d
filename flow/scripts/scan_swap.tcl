# Scan flops: every DFFHQN becomes the SDFH of the same drive and flavour
#
# SDFH has the same D, CLK and QN function as DFFHQN when SE is low. SE goes to scan_en.
# SI loops back to the flop's own QN until the chains are stitched, so that every SI pin
# carries a timed path and no constant.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "Port scan_en drives no net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No SDFHx${drive}_$flavour for [$inst getName]."
  }

  # Replace the instance under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst

  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr left
  }
}
puts "Scan swap: $swapped flops now SDFH, $left other flops left"
if { $left > 0 } {
  utl::error FLW 912 "$left flops have no scan twin."
}
