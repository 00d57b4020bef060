# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with its scan
# enable on scan_en. Until the chains are stitched by location after global
# placement, each scan input is looped to its own output.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "No scan_en net to enable the scan flops."
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "SCAN FLOP SWAP $swapped registers"

# Timing exceptions on the swapped registers went with the old instances, so
# the constraints are read again onto the new ones, which keep their names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
