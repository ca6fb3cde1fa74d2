namespace eval eco {
  variable liberty_corner ""
  variable loaded_liberty {}
  variable timing_exported 0
}

proc eco::read_corner_liberty {corner command} {
  variable liberty_corner
  variable loaded_liberty
  set corners [eco::config_get corners]
  if {![dict exists $corners $corner]} {
    eco::fail $command "unknown corner $corner"
  }
  if {$liberty_corner eq $corner} {
    return
  }
  if {$liberty_corner ne ""} {
    eco::fail $command "this session has the Liberty files of corner $liberty_corner loaded; a scenario needs a session of its own"
  }
  foreach path [dict get $corners $corner liberty] {
    if {![file readable $path]} {
      eco::fail $command "cannot read Liberty file $path"
    }
    read_liberty $path
    lappend loaded_liberty $path
  }
  set liberty_corner $corner
}

proc eco::read_mode_sdc {mode corner command} {
  set modes [eco::config_get modes]
  if {![dict exists $modes $mode]} {
    eco::fail $command "unknown mode $mode"
  }
  set entry [dict get $modes $mode]
  foreach {name value} [dict get $entry env] {
    set ::env($name) $value
  }
  foreach {name value} [dict get $entry vars] {
    set ::$name $value
  }

  # the scenario's corner, for constraints that differ by corner
  set role [dict get [eco::config_get corners] $corner role]
  foreach {name value} [list ECO_CORNER $corner ECO_ROLE $role] {
    set ::env($name) $value
    set ::$name $value
  }

  set sdc [dict get $entry sdc]
  if {![file readable $sdc]} {
    eco::fail $command "cannot read SDC $sdc"
  }
  # Sourced at global level so that the mode's variables reach the
  # constraints; read_sdc would evaluate them inside a procedure.
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    eco::fail $command "SDC $sdc of mode $mode: $message"
  }
}

proc eco::time_scale {} {
  return [expr {[sta::unit_scale time] / 1e-12}]
}

proc eco::cap_scale {} {
  return [expr {[sta::unit_scale capacitance] / 1e-15}]
}

proc eco::scaled {value scale} {
  if {$value eq "INF"} {
    return inf
  }
  if {$value eq "-INF"} {
    return -inf
  }
  return [format %.3f [expr {$value * $scale}]]
}

# Limits that apply to each pin, from OpenSTA's own limit checks. The
# report lists every checked pin when its count allows it.
# A macro pin whose Liberty limit is known to be wrong takes the block's own
# figure, which its constraints and sign-off use too; OpenSTA keeps the
# tighter of the two, so its report cannot give it.
proc eco::macro_pin_caps {block limits} {
  set rules [eco::config_get macro_pin_cap]
  if {[llength $rules] == 0} {
    return $limits
  }
  dict for {pin limit} $limits {
    set slash [string last / $pin]
    if {$slash <= 0} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach rule $rules {
      lassign $rule master_pattern pin_pattern figure
      if {[string match $master_pattern $master] && [string match $pin_pattern [string range $pin [expr {$slash + 1}] end]]} {
        dict set limits $pin max_cap [format %.6f $figure]
      }
    }
  }
  return $limits
}

proc eco::pin_limits {names dir command} {
  set count [expr {[dict size $names] + 100}]
  set report [file join $dir "limits.[pid].rpt"]
  report_check_types -max_slew -max_capacitance -max_fanout -max_count $count -digits 6 > $report
  set time [eco::time_scale]
  set cap [eco::cap_scale]
  set limits {}
  set section ""
  set number 0
  set lines [eco::read_lines $report $command]
  file delete $report
  foreach line $lines {
    incr number
    set fields [eco::fields $line]
    if {[llength $fields] == 0 || [string match ---* $line] || [lindex $fields 0] eq "Pin"} {
      continue
    }
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set section [lindex $fields 1]
      continue
    }
    # a fanout line may come without its slack figure
    if {$section eq "fanout" && [llength $fields] == 4} {
      set fields [linsert $fields 3 -]
    }
    if {$section eq "" || [llength $fields] != 5 || ![regexp {^\((MET|VIOLATED)\)$} [lindex $fields 4]]} {
      eco::fail $command "cannot parse limit report line $number: $line"
    }
    lassign $fields name limit value
    if {![dict exists $names $name]} {
      eco::fail $command "limit report names an unknown pin $name"
    }
    set pin [dict get $names $name]
    if {![dict exists $limits $pin]} {
      dict set limits $pin {slew inf cap inf max_cap inf fanout inf max_fanout inf}
    }
    switch -- $section {
      slew {
        dict set limits $pin slew [eco::scaled $limit $time]
      }
      capacitance {
        dict set limits $pin cap [eco::scaled $value $cap]
        dict set limits $pin max_cap [eco::scaled $limit $cap]
      }
      fanout {
        dict set limits $pin fanout [format %.0f $value]
        dict set limits $pin max_fanout [format %.0f $limit]
      }
    }
  }
  return $limits
}

proc eco_export_timing {args} {
  set command eco_export_timing
  eco::require_config $command
  set block [eco::block $command]
  set dir [lindex $args 0]
  set options [lrange $args 1 end]
  if {$dir eq "" || [llength $options] % 2} {
    eco::fail $command "usage: eco_export_timing DIR -mode M -corner C -spef FILE"
  }
  set mode ""
  set corner ""
  set spef ""
  foreach {key value} $options {
    switch -- $key {
      -mode { set mode $value }
      -corner { set corner $value }
      -spef { set spef $value }
      default { eco::fail $command "unknown option $key" }
    }
  }
  if {$mode eq "" || $corner eq "" || $spef eq ""} {
    eco::fail $command "-mode, -corner and -spef are required"
  }
  if {![file readable $spef]} {
    eco::fail $command "cannot read SPEF $spef"
  }
  set corners [eco::config_get corners]
  if {![dict exists $corners $corner]} {
    eco::fail $command "unknown corner $corner"
  }
  set role [dict get $corners $corner role]
  if {$role eq "typical"} {
    eco::fail $command "corner $corner has the typical role, which is not exported"
  }

  # scenario setup
  if {$::eco::timing_exported} {
    eco::fail $command "this session has exported a scenario already; each needs a session of its own"
  }
  set ::eco::timing_exported 1
  eco::read_corner_liberty $corner $command
  read_spef $spef
  eco::read_mode_sdc $mode $corner $command
  set_propagated_clock [all_clocks]
  set derate [eco::setting derate]
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]

  set path [file join $dir timing "$mode.$corner.txt"]
  file mkdir [file dirname $path]
  eco::write_file $path out {
    eco::write_timing $out $block $mode $corner $role $spef $command [file dirname $path]
  }
  return $path
}

proc eco::write_timing {out block mode corner role spef command dir} {
  variable loaded_liberty
  set time [eco::time_scale]
  puts $out "eco-timing 1"
  puts $out "design [$block getName]"
  puts $out "digest [eco::design_digest $block]"
  puts $out "mode $mode"
  puts $out "corner $corner"
  puts $out "role $role"
  foreach path $loaded_liberty {
    puts $out "liberty $path"
  }
  puts $out "spef [file normalize $spef]"
  foreach clock [all_clocks] {
    puts $out "clock [get_full_name $clock] [eco::scaled [get_property $clock period] $time]"
  }

  # every pin of a non-supply net, by its database name
  set names {}
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [eco::iterm_name $iterm]
    dict set names [get_full_name $pin] $name
    set net [sta::Pin_net $pin]
    if {$net eq "NULL" || [sta::Net_is_power $net] || [sta::Net_is_ground $net]} {
      continue
    }
    lappend pins $pin $name
  }
  foreach port [get_ports *] {
    set full [get_full_name $port]
    dict set names $full "/$full"
    set bterm [$block findBTerm $full]
    if {$bterm eq "NULL"} {
      eco::fail $command "port $full is not in the database"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [sta::get_port_pin $port] "/$full"
  }
  set properties {
    slack_max_rise slack_max_fall slack_min_rise slack_min_fall
    arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall
  }
  set written {}
  foreach {pin name} $pins {
    dict set written $name 1
    set values {}
    foreach property $properties {
      lappend values [eco::scaled [sta::get_object_property $pin $property] $time]
    }
    puts $out "pin $name [join $values]"
  }

  set limits [eco::macro_pin_caps $block [eco::pin_limits $names $dir $command]]
  dict for {pin limit} $limits {
    if {[dict exists $written $pin]} {
      puts $out "limit $pin [join [dict values $limit]]"
    }
  }

  # the clocks that reach each register's clock pin in this mode, so the
  # engine knows which arrivals compare
  foreach pin [all_registers -clock_pins] {
    set full [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [dict exists $names $full]} {
      puts $out "launch [dict get $names $full] [join [lsort [lmap clock $clocks {get_full_name $clock}]]]"
    }
  }

  foreach pin [sta::endpoints] {
    set full [get_full_name $pin]
    if {![dict exists $names $full] || ![dict exists $written [dict get $names $full]]} {
      continue
    }
    set setup [expr {[sta::get_object_property $pin slack_max_rise] ne "INF" || [sta::get_object_property $pin slack_max_fall] ne "INF"}]
    set hold [expr {[sta::get_object_property $pin slack_min_rise] ne "INF" || [sta::get_object_property $pin slack_min_fall] ne "INF"}]
    if {$setup && $hold} {
      set kind both
    } elseif {$setup} {
      set kind setup
    } elseif {$hold} {
      set kind hold
    } else {
      continue
    }
    puts $out "endpoint [dict get $names $full] $kind"
  }
  puts $out "end"
}
