#!/bin/bash
# every layout check must fail on a bad copy of its input; the inputs default to the final databases and the
# sign-off runs' netlists and slow-corner parasitics
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scripts=$root/scripts
lane_odb=${LANE_ODB:-$root/build/bzd_lane/results/asap7/bzd_lane/base/6_final.odb}
top_odb=${TOP_ODB:-$root/build/bzd_top/results/asap7/bzd_top/base/6_final.odb}
lane_run=${LANE_SIGNOFF:-$root/build/signoff/bzd_lane}
top_run=${TOP_SIGNOFF:-$root/build/signoff/bzd_top}
lane_netlist=${LANE_NETLIST:-$lane_run/layout/final.v}
top_netlist=${TOP_NETLIST:-$top_run/layout/final.v}
lane_spef=${LANE_SPEF:-$lane_run/parasitics/SS.spef}
top_spef=${TOP_SPEF:-$top_run/parasitics/SS.spef}
work=${NEGATIVE_WORK:-$root/build/check_negative}
mkdir -p "$work"
status=0

# run NAME FIGURES... -- COMMAND: the command must exit non-zero with a FAIL line for each figure
run() {
  local name=$1
  shift
  local figures=()
  while [ "$1" != "--" ]; do
    figures+=("$1")
    shift
  done
  shift
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  local missing=()
  for figure in "${figures[@]}"; do
    grep -q "^FAIL $figure" "$work/$name.log" || missing+=("$figure")
  done
  if [ $code -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
    echo "failed as expected: $name (${figures[*]})"
  else
    echo "NOT FAILED AS EXPECTED: $name, exit $code, no FAIL line for ${missing[*]:-none}; see $work/$name.log"
    status=1
  fi
}

# edit IN OUT SCRIPT: write a bad copy of a database with a short odb script
edit() {
  rm -f "$2"
  if IN=$1 OUT=$2 openroad -exit -no_init "$3" > "$2.log" 2>&1 && [ -f "$2" ]; then
    return 0
  fi
  echo "NOT FAILED AS EXPECTED: cannot write $2 from $1; see $2.log"
  status=1
  return 1
}

# scale IN OUT [NET]: every resistance and capacitance of a SPEF ten times larger, or those of the nets whose names
# match the regular expression NET
scale() {
  python3 - "$1" "$2" "${3:-}" <<'EOF' && return 0
import re
import sys

pattern = re.compile(sys.argv[3]) if sys.argv[3] else None
names = {}
section = ""
chosen = pattern is None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*") and not (section == "*NAME_MAP" and fields[0][1:].isdigit()):
            section = fields[0]
            if section == "*D_NET":
                name = names.get(fields[1], fields[1])
                chosen = pattern is None or pattern.search(name) is not None
                if chosen:
                    fields[-1] = "%g" % (10.0 * float(fields[-1]))
                    line = " ".join(fields) + "\n"
        elif fields and section == "*NAME_MAP":
            names[fields[0]] = fields[1]
        elif fields and section in ("*CAP", "*RES") and chosen:
            fields[-1] = "%g" % (10.0 * float(fields[-1]))
            line = " ".join(fields) + "\n"
        target.write(line)
if pattern is not None and not any(pattern.search(name) for name in names.values()):
    sys.exit("no net matches " + sys.argv[3])
EOF
  echo "NOT FAILED AS EXPECTED: cannot scale $1"
  status=1
  return 1
}

# every cell on its SLVT twin
cat > "$work/slvt.tcl" <<'EOF'
read_db $::env(IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regsub {_(L|R)$} [$master getName] _SL twin] && [$db findMaster $twin] ne "NULL"} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $::env(OUT)
EOF
edit "$lane_odb" "$work/lane_slvt.odb" "$work/slvt.tcl" &&
  run slvt_lane slvt_share -- env CHECK_ODB="$work/lane_slvt.odb" openroad -exit -no_init "$scripts/check_slvt.tcl"
run slvt_missing slvt_share -- env CHECK_ODB="$work/missing.odb" openroad -exit -no_init "$scripts/check_slvt.tcl"

# one memory macro removed
cat > "$work/macro.tcl" <<'EOF'
read_db $::env(IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(OUT)
EOF
edit "$lane_odb" "$work/lane_macro.odb" "$work/macro.tcl" &&
  run area_lane utilization -- env CHECK_ODB="$work/lane_macro.odb" openroad -exit -no_init "$scripts/check_area.tcl"

# westmost lane 3 um further west
cat > "$work/channel.tcl" <<'EOF'
read_db $::env(IN)
set west ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane" && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setLocation [expr {$x - 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$west setPlacementStatus FIRM
write_db $::env(OUT)
EOF
edit "$top_odb" "$work/top_channel.odb" "$work/channel.tcl" &&
  run area_top channel_width -- env CHECK_ODB="$work/top_channel.odb" openroad -exit -no_init "$scripts/check_area.tcl"

# One edit for each spare figure. The flop group nearest a register loses its flops by renaming, a flop of the next
# gets a clock net of its own, a flop and a gate of the third lose an input, every other spare moves to the core's
# southwest corner, and gates are removed until the spares hold 2.5% of the cell area.
cat > "$work/spares.tcl" <<'EOF'
read_db $::env(IN)
set block [ord::get_db_block]
set cell_area 0.0
set spare_area 0.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {spare_([A-Za-z0-9]+)_[A-Za-z]+[0-9]+$} [$inst getName] -> group]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  }
}
proc flops {members} {
  set found {}
  foreach inst $members {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc gates {members} {
  set found {}
  foreach inst $members {
    if {![regexp {^(SDF|DFF|TIE)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
# the group losing its flops is the flop group nearest a register, so that it needs a flop at every level
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match *spare_* [$inst getName]]} {
    lappend registers [$inst getLocation]
  }
}
set flop_groups {}
dict for {group members} $groups {
  set found [flops $members]
  if {[llength $found] == 0} {
    continue
  }
  lassign [[lindex $found 0] getLocation] x y
  set nearest 1e18
  foreach register $registers {
    lassign $register rx ry
    set nearest [expr {min($nearest, abs($rx - $x) + abs($ry - $y))}]
  }
  lappend flop_groups [list $group $nearest]
}
if {[llength $flop_groups] < 3} {
  error "fewer than three spare groups with flops"
}
set names [lmap entry [lsort -real -index 1 $flop_groups] {lindex $entry 0}]
set kept [lindex $names 0]
foreach inst [flops [dict get $groups $kept]] {
  set spare_area [expr {$spare_area - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  $inst rename "negative_[$inst getName]"
}
set flop [lindex [flops [dict get $groups [lindex $names 1]]] 0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [odb::dbNet_create $block negative_clock]
set members [dict get $groups [lindex $names 2]]
[[lindex [flops $members] 0] findITerm SI] disconnect
set gate [lindex [gates $members] 0]
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    break
  }
}
set core [$block getCoreArea]
dict for {group members} $groups {
  if {$group eq $kept} {
    continue
  }
  foreach inst $members {
    if {![string match negative_* [$inst getName]]} {
      $inst setLocation [$core xMin] [$core yMin]
    }
  }
}
dict for {group members} $groups {
  foreach inst [lrange [gates $members] 1 end] {
    if {$spare_area <= 0.025 * $cell_area} {
      break
    }
    set spare_area [expr {$spare_area - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUT)
EOF
for level in lane top; do
  if [ $level = lane ]; then database=$lane_odb; else database=$top_odb; fi
  edit "$database" "$work/${level}_spares.odb" "$work/spares.tcl" &&
    run spares_$level spare_share spare_reach spare_group_flops spare_clock spare_scan spare_ties -- \
      env CHECK_ODB="$work/${level}_spares.odb" openroad -exit -no_init "$scripts/check_spares.tcl"
done

# flat checks on parasitics ten times too large, and on a missing file
flat=(CHECK_CORNER=slow "CHECK_LANE_NETLIST=$lane_netlist" "CHECK_TOP_NETLIST=$top_netlist")
scale "$lane_spef" "$work/lane_scaled.spef" &&
  run clock_lane clock_insertion -- env "${flat[@]}" CHECK_SCOPE=lane CHECK_LANE_SPEF="$work/lane_scaled.spef" \
    sta -exit -no_init "$scripts/clock_tree.tcl"
if scale "$top_spef" "$work/top_scaled.spef"; then
  run clock_top clock_insertion lane_pin_insertion -- env "${flat[@]}" CHECK_SCOPE=top CHECK_LANE_SPEF="$lane_spef" \
    CHECK_TOP_SPEF="$work/top_scaled.spef" sta -exit -no_init "$scripts/clock_tree.tcl"
  run timing_top setup_slack -- env "${flat[@]}" CHECK_SCOPE=top CHECK_MODE=func CHECK_LANE_SPEF="$lane_spef" \
    CHECK_TOP_SPEF="$work/top_scaled.spef" sta -exit -no_init "$scripts/flat_timing.tcl"
fi
# the net to one column's two lane clock pins ten times too slow (the column tap of the earlier trunk, or the west
# branch, which feeds the first column's lane buffers)
scale "$top_spef" "$work/top_tap.spef" '^(clock_lane_0_net|clock_trunk_west_net)$' &&
  run clock_tap lane_pin_skew -- env "${flat[@]}" CHECK_SCOPE=top CHECK_LANE_SPEF="$lane_spef" \
    CHECK_TOP_SPEF="$work/top_tap.spef" sta -exit -no_init "$scripts/clock_tree.tcl"
run clock_missing "clock tree not measured" -- env "${flat[@]}" CHECK_SCOPE=top CHECK_LANE_SPEF="$lane_spef" \
  CHECK_TOP_SPEF="$work/missing.spef" sta -exit -no_init "$scripts/clock_tree.tcl"
run timing_missing "flat timing not measured" -- env "${flat[@]}" CHECK_SCOPE=top CHECK_MODE=func \
  CHECK_LANE_SPEF="$work/missing.spef" CHECK_TOP_SPEF="$top_spef" sta -exit -no_init "$scripts/flat_timing.tcl"

# the trunk report on a copy of the top's DEF whose nets have lost the trunk's rule
top_def=${TOP_DEF:-${top_odb%.odb}.def}
if sed 's/NONDEFAULTRULE clock_trunk/NONDEFAULTRULE none/' "$top_def" > "$work/top_no_rule.def"; then
  run trunk_nets trunk_nets -- python3 "$scripts/trunk_nets.py" --def "$work/top_no_rule.def" --spef "$top_spef"
else
  echo "NOT FAILED AS EXPECTED: cannot write $work/top_no_rule.def from $top_def"
  status=1
fi

# the ECO routing stage's check of the router's report, on a report with two violations
run eco_route_report eco_route_report -- env ROUTE_REPORT_BAD=1 openroad -no_splash -exit -python \
  "$root/eco/route_report_check.py"

# the pad rule of kept VIA12s, on a via 54 nm from another net's via, beside a line end that A0's M2 did not pass
run eco_pad_rule eco_pad_parting eco_pad_rule -- env ECO_CHECK=pads ROUTE_REPORT_BAD=1 openroad -no_splash -exit \
  -python "$root/eco/route_report_check.py"

if [ $status -ne 0 ]; then
  echo "check_negative: a check passed or failed for another reason on a bad input"
  exit 1
fi
echo "check_negative: every check failed on its bad input"
