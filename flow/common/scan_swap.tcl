# scan_replace fails on this kit, so every edge flop becomes the scan flop of
# the same drive and threshold here; chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
      lappend skipped "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
foreach line $skipped {
  puts "scan: left out $line"
}
