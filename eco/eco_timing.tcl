foreach lib $::env(ECO_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_summary {label} {
  set failing 0
  foreach pin [get_pins -hierarchical {*u_stage.*_beat*/D}] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0} {
      incr failing
    }
  }
  puts [format "eco timing: %s: worst setup %s ps, total negative %s ps, failing word pins %d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] $failing]
}

estimate_parasitics -placement
eco_summary "A0"

source [file join [file dirname [info script]] eco_plan.tcl]
source $::env(ECO_PLAN)
estimate_parasitics -placement
eco_summary "A0 with the plan"

# the worst path through each spare that the plan drives
set spares {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[regexp {^# \S+ on (\S+) at} $line -> name]} {
    lappend spares $name
  }
}
close $plan
set worst ""
foreach name $spares {
  set pin [get_pins $name/Y]
  set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==input]]
  puts [format "eco timing: %s slack %.1f ps, %d loads" $name $slack $loads]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
}
if {$worst ne ""} {
  report_checks -through [get_pins [lindex $worst 0]/Y] -path_delay max -fields {slew cap fanout} -digits 1
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
