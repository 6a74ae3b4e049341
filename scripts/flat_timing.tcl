# sta -exit -no_init scripts/flat_timing.tcl, one mode (CHECK_MODE func or shift) and one corner a session; the
# other inputs are those of flat_read.tcl
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS [string trimright $text]"
  } else {
    puts "FAIL [string trimright $text]"
    incr failures
  }
}

set status [catch {
  if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func shift}} {
    error "CHECK_MODE is neither func nor shift"
  }
  set mode $::env(CHECK_MODE)
  source [file join [file dirname [info script]] flat_read.tcl]

  # the committed constraints of the scope and mode, read as after the tree
  set constraints [file join [file dirname [info script]] .. constraints bzd_${flat_scope}_$mode.sdc]
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # The top's constraints see the lanes as blocks and name no memory, so the lane's 10% derate on the memories,
  # which have only a typical view, is set here again.
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
  sta::find_timing_cmd 1

  set scope_name [expr {$flat_scope eq "top" ? "bzd_top flat with [llength $flat_lanes] lanes" : "bzd_lane alone"}]
  puts "$scope_name, $mode mode, $flat_corner corner, [file tail $constraints]"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -fields {slew capacitance fanout}
  check_setup -verbose

  foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    if {$worst > 1.0} {
      report 0 "${check}_slack $flat_scope $mode $flat_corner no constrained path"
      continue
    }
    report [expr {$worst >= 0.0 && $violations == 0}] \
      [format "%s_slack %s %s %s %.1f ps, %d violating endpoints" \
        $check $flat_scope $mode $flat_corner [expr {1e12 * $worst}] $violations]
  }
} message]
if {$status} {
  report 0 "flat timing not measured: $message"
}

if {$failures > 0} {
  exit 1
}
exit 0
