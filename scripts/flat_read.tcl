# sourced by the flat checks, which read flat_corner, flat_scope and flat_lanes
proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file readable $path]} {
    error "$name names $path, which cannot be read"
  }
  return $path
}

set flat_corner [flat_setting CHECK_CORNER]
set flat_scope [flat_setting CHECK_SCOPE]
if {$flat_corner ni {slow fast SS FF}} {
  error "CHECK_CORNER is $flat_corner, not slow or fast (SS or FF, as the sign-off command names them)"
}
if {$flat_scope ni {top lane}} {
  error "CHECK_SCOPE is $flat_scope, not top or lane"
}

# the kit's three thresholds at the corner, as the platform lists them, and the macros' only views
if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}
set process [dict get {slow SS fast FF SS SS FF FF} $flat_corner]
set libraries {}
foreach threshold {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${threshold}_${process}_nldm_$release.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${threshold}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    error "Liberty $library cannot be read"
  }
  read_liberty $library
}

# netlists
read_verilog [flat_file CHECK_LANE_NETLIST]
if {$flat_scope eq "top"} {
  read_verilog [flat_file CHECK_TOP_NETLIST]
  if {![link_design bzd_top]} {
    error "bzd_top does not link"
  }
  set flat_lanes [get_cells -filter "ref_name == bzd_lane" *]
  if {[llength $flat_lanes] == 0} {
    error "bzd_top holds no bzd_lane instance"
  }

  # a lane left as an empty module in the top's netlist would drop its registers from every figure
  foreach lane $flat_lanes {
    if {[llength [get_cells -quiet [get_full_name $lane]/*]] == 0} {
      error "[get_full_name $lane] is empty, so its netlist is not the lane's"
    }
  }
} else {
  if {![link_design bzd_lane]} {
    error "bzd_lane does not link"
  }
  set flat_lanes {}
}

# parasitics of each level, the lane's under every lane instance
if {$flat_scope eq "top"} {
  read_spef [flat_file CHECK_TOP_SPEF]
  set lane_spef [flat_file CHECK_LANE_SPEF]
  foreach lane $flat_lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
} else {
  read_spef [flat_file CHECK_LANE_SPEF]
}

# Every driver with a load must carry parasitics, while outputs that drive nothing, such as unused memory data, need
# none. The report lists the loads left out of a partly annotated net below its driver, indented further.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare_drivers {}
set reported 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr reported $count
    continue
  }
  if {[string trim $line] eq "" || [regexp {^  \S+$} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "unread line in the parasitic annotation report: $line"
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "the parasitic annotation report names $name, which is no pin or port"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend bare_drivers $name
  }
}
if {$listed != $reported} {
  error "the parasitic annotation report counts $reported drivers and lists $listed"
}
if {[llength $bare_drivers] > 0} {
  error "[llength $bare_drivers] drivers with loads have no parasitics, such as [lrange $bare_drivers 0 2]"
}
