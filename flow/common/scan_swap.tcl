# Scan flops in place of the plain flops, before placement
# scan_replace crashes on ASAP7, so every DFFHQN is replaced on the database by
# the SDFH of the same drive and Vt, under the same name. SE goes to scan_en.
# SI is tied to the flop's own QN until the chains are stitched by location,
# which gives QN and SI the loads that they will have on a chain.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net, so the scan flops have no enable"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive} in $vt for $name"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    error "$name has no QN net to tie its SI to"
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  puts "Scan swap: $count x $master"
}
