add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails for the spine and channel cells, M9 straps over everything
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# a pair of M9 straps at the middle of every lane channel, so that the short
# rows there reach the grid, and seven more pairs over each lane
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_wests {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane"} {
    lappend lane_wests [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set lane_wests [lsort -real -unique $lane_wests]
set lane_width [expr {[[[ord::get_db] findMaster bzd_lane] getWidth] / double($dbu)}]
set lane_pitch [expr {[lindex $lane_wests 1] - [lindex $lane_wests 0]}]
set channel_middle [expr {([lindex $lane_wests 0] + $lane_width + [lindex $lane_wests 1]) / 2.0}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch [expr {$lane_pitch / 8.0}]
set strap_offset [expr {fmod($channel_middle - 2.4 - $core_left, $strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch {0.078 0.078}

# M8 straps only over the lanes, where they cross the lanes' M5 straps and
# the M9 straps; outside them M8 would block the stacks from M2 to M9
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells bzd_lane \
  -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch {0.114 0.114}
