add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# lane rows and the spine between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_wests {}
set lane_souths {}
set lane_norths {}
set lane_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane"} {
    set box [$inst getBBox]
    lappend lane_wests [expr {[$box xMin] / double($dbu)}]
    lappend lane_souths [expr {[$box yMin] / double($dbu)}]
    lappend lane_norths [expr {[$box yMax] / double($dbu)}]
    set pins [[$inst findITerm VDD] getBBox]
    lappend lane_middles [expr {([$pins yMin] + [$pins yMax]) / 2.0 / $dbu}]
  }
}
set lane_wests [lsort -real -unique $lane_wests]
set lane_souths [lsort -real -unique $lane_souths]
set lane_norths [lsort -real -unique $lane_norths]
set lane_middles [lsort -real -unique $lane_middles]
set spine_south [lindex $lane_norths 0]
set spine_north [lindex $lane_souths end]
set spine_middle [expr {($spine_south + $spine_north) / 2.0}]
set lane_width [expr {[[[ord::get_db] findMaster bzd_lane] getWidth] / double($dbu)}]
set lane_pitch [expr {[lindex $lane_wests 1] - [lindex $lane_wests 0]}]
set channel_middle [expr {([lindex $lane_wests 0] + $lane_width + [lindex $lane_wests 1]) / 2.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# rails, with M5 straps at the lane's pitch over the spine, channels and
# margins; the lanes obstruct M5, so these stop at their edges
lassign $::env(PDN_M5_STRAP) strap_width strap_spacing strap_pitch strap_offset
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# M8 pairs over the lane rows, at a pitch fitted so that a pair would fall
# on each lane row's middle, and one pair on the spine's centre line, so
# that the spine's only stacks through M6 and M7 stand in that one band
lassign $::env(PDN_M8_STRAP) m8_width m8_spacing m8_pitch
lassign $::env(PDN_M8_BAND) band_width band_spacing band_straps
set band_step [expr {$band_width + $band_spacing}]
set band_reach [expr {(2 * $band_straps + 1) * $band_step + $band_width / 2.0}]
set reach [expr {[lindex $lane_middles end] - $spine_middle}]
set steps [expr {round($reach / $m8_pitch)}]
set m8_pitch [expr {$reach / $steps}]
set pair_half [expr {$m8_width + $m8_spacing / 2.0}]
for {set step [expr {-2 * $steps}]} {$step <= 2 * $steps} {incr step} {
  set middle [expr {$spine_middle + $step * $m8_pitch}]
  set over_lanes [expr {$middle - $pair_half > [lindex $lane_souths 0] && $middle + $pair_half < $spine_south
    || $middle - $pair_half > $spine_north && $middle + $pair_half < [lindex $lane_norths end]}]
  foreach lane_middle $lane_middles {
    if {abs($middle - $lane_middle) < $band_reach + $m8_spacing + $pair_half} {
      set over_lanes 0
    }
  }
  if {$step == 0 || $over_lanes} {
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
      -number_of_straps 1 -starts_with GROUND -offset [expr {$middle - ($m8_width + $m8_spacing) / 2.0 - $core_bottom}]
  }
}

# The drop analysis draws a lane's current from the middle of each of its
# M5 supply pins, so the pairs near each lane row's middle give way to a
# band of narrow straps, alternating VDD and VSS with a VDD strap on the
# middle line. Each strap stacks down to every lane pin of its net that it
# crosses.
foreach middle $lane_middles {
  add_pdn_stripe -grid top -layer M8 -width $band_width -pitch [expr {2 * $band_step}] -nets VDD \
    -number_of_straps [expr {2 * $band_straps + 1}] \
    -offset [expr {$middle - 2 * $band_straps * $band_step - $core_bottom}]
  add_pdn_stripe -grid top -layer M8 -width $band_width -pitch [expr {2 * $band_step}] -nets VSS \
    -number_of_straps [expr {2 * $band_straps + 2}] \
    -offset [expr {$middle - (2 * $band_straps + 1) * $band_step - $core_bottom}]
}

# the rows below and above the lane rows reach M8 through a narrower pair of
# their own; without it the grid patches these margins with short M8 pieces
# whose V8 arrays overhang the M9 straps
set margin_width [expr {$m8_width / 2.0}]
foreach margin_middle [list \
    [expr {($core_bottom + [lindex $lane_souths 0]) / 2.0}] \
    [expr {($core_top + [lindex $lane_norths end]) / 2.0}]] {
  add_pdn_stripe -grid top -layer M8 -width $margin_width -spacing $margin_width \
    -pitch $m8_pitch -number_of_straps 1 -offset [expr {$margin_middle - $margin_width - $core_bottom}]
}

# M9 pairs at an even fraction of the lane pitch, one pair centred on every
# lane channel; the bump columns stand on these straps
lassign $::env(PDN_M9_STRAP) m9_width m9_spacing m9_pairs
set m9_pitch [expr {$lane_pitch / $m9_pairs}]
set m9_offset [expr {fmod($channel_middle - ($m9_width + $m9_spacing) / 2.0 - $core_left, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with GROUND

# stacks from the spine's M5 to M8 keep to two cuts in y, so that each
# takes about three M6 tracks of the band; cuts of V5 to V7 stand 78 nm
# apart and of V8 120 nm, for the deck's cut spacing of 45 and 57 nm
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.12 0.12}

# over the lanes the same M8 straps reach the lanes' M5 pins; seven rows
# keep each M6 landing within the deck's 0.64 um limit
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells bzd_lane \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
