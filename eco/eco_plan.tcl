set ::eco_touched [dict create]
set ::eco_alias [dict create]

# names come from a netlist, and the database keeps the brackets of flattened names escaped
proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

# a net of the plan: an existing pin's, a port's (an input past its buffer), or a new one
proc eco_net {what args} {
  set block [ord::get_db_block]
  switch $what {
    pin {
      lassign $args name pin
      set net [[[eco_instance $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    new {
      set name [lindex $args 0]
      if {[dict exists $::eco_alias $name]} {
        return [dict get $::eco_alias $name]
      }
      set net [$block findNet eco_a1_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_a1_$name]
      }
    }
    default {
      error "eco: unknown net reference $what"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $what $args"
  }
  return $net
}

# Spares and their tie nets are dont_touch, so the flag is lifted for each connection and set again after it.
proc eco_connect {name pin what args} {
  set inst [eco_instance $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$what eq "const"} {
    if {[lindex $args 0] ne "0" || ![string match spare_*_low* [$old getName]]} {
      error "eco: $name/$pin cannot take the constant [lindex $args 0]"
    }
    return
  }
  set net [eco_net $what {*}$args]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
  puts "eco: $name/$pin -> [$net getName]"
}

# A base net that takes a new function lets go of its old driver, and the patch net of that name becomes it. The
# old driver keeps a net of its own, since a cell with no connection at all is lost from the netlist.
proc eco_redrive {name pin patch} {
  set inst [eco_instance $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [odb::dbNet_create [ord::get_db_block] eco_a1_open_$patch]
  $inst setDoNotTouch $held
  puts "eco: $name/$pin no longer drives [$net getName]"
  dict set ::eco_alias $patch $net
  eco_touch $net
}

# a base net whose new function another net already has hands its loads to that net
proc eco_move_loads {name pin what args} {
  set net [[[eco_instance $name] findITerm $pin] getNet]
  set target [eco_net $what {*}$args]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $what {*}$args
    }
  }
  foreach bterm [$net getBTerms] {
    error "eco: $name/$pin drives the port [$bterm getName], which cannot move"
  }
}

