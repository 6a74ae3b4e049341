# openroad -exit -no_init scripts/check_slvt.tcl, with CHECK_ODB naming one level's final database
set limit_pct 25.0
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
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "no readable database in CHECK_ODB"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set level [$block getName]

  # taps, fill and decap carry no logic and come in every threshold, so they are left out
  set cells 0
  set slvt 0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      incr left_out
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in $level"
  }

  puts "$level: $cells standard cells, $slvt SLVT; $left_out taps, fill and decap cells left out"
  set share [expr {100.0 * $slvt / $cells}]
  report [expr {$share <= $limit_pct}] [format "slvt_share %s %.1f%% (limit %.0f%%)" $level $share $limit_pct]
} message]
if {$status} {
  report 0 "slvt_share not measured: $message"
}

if {$failures > 0} {
  exit 1
}
exit 0
