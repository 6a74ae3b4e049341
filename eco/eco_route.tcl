source $::env(SCRIPTS_DIR)/load.tcl
load_design a0_final.odb a0_final.sdc
source [file join [file dirname [info script]] eco_plan.tcl]
source $::env(ECO_PLAN)

# the patched database and the nets that the plan touched
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set out [open $::env(RESULTS_DIR)/eco_touched.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  puts $out $name
}
close $out
puts "eco: [dict size $::eco_touched] nets touched"

# In a routed database the router computes pin access again for every pin, and on the lane it stopped on a pin of an
# untouched net (DRT-1231). eco_wires.py therefore routes the touched nets in a scratch copy, where every other net
# near them is fixed wiring without pins and each touched net ends on the M2 pads of its VIA12s, and splices their
# wiring into the patched database as 6_1_fill.odb, in a session of its own. Every other wire and every VIA12 of A0
# stays exactly as it is.
# A route stage that exits with 3 has found held nets under its wiring and listed them, and is run again with them.
set script [file join [file dirname [info script]] eco_wires.py]
file delete $::env(RESULTS_DIR)/eco_extra_nets.txt
foreach stage {route splice} {
  set ::env(ECO_STAGE) $stage
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {exec openroad -no_splash -exit -python $script >@ stdout 2>@ stderr} result options]} {
      break
    }
    set code [dict get $options -errorcode]
    if {$stage ne "route" || $attempt >= 4 || [lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3} {
      return -code error $result
    }
  }
}
