# a net that bears a port's name without being on the port is written by
# write_verilog as a second driver of that port, so it is renamed
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inner"
    incr renamed
  }
}
puts "drt: $renamed nets renamed off port names"
