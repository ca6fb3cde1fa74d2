proc scenario_fail {message} {
  puts stderr "scenario_report: error: $message"
  exit 1
}

proc scenario_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    scenario_fail "$name is not set"
  }
  return $default
}

proc scenario_file {path} {
  if {![file readable $path]} {
    scenario_fail "missing file $path"
  }
  return $path
}

proc capture {command} {
  set path [file join $::scratch "report.[incr ::report_count].txt"]
  uplevel #0 "$command > [list $path]"
  set channel [open $path r]
  set text [read $channel]
  close $channel
  file delete $path
  # OpenSTA prints a warning of its own into the report it is writing; it
  # goes to the log and is no line of the report
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning [0-9]+: } $line]} {
      puts stderr $line
    } else {
      lappend lines $line
    }
  }
  return $lines
}

proc bad_line {command line} {
  scenario_fail "cannot parse line of $command: '$line'"
}

# inputs, set by scenario_report.sh
set mode [scenario_env SCENARIO_MODE]
set corner [scenario_env SCENARIO_CORNER]
set role [scenario_env SCENARIO_ROLE]
set top [scenario_env SCENARIO_TOP]
set verilog [scenario_file [scenario_env SCENARIO_VERILOG]]
set spef [scenario_file [scenario_env SCENARIO_SPEF]]
set sdc [scenario_file [scenario_env SCENARIO_SDC]]
set liberty [lmap path [scenario_env SCENARIO_LIBERTY] {scenario_file $path}]
set derate [scenario_env SCENARIO_DERATE 0.05]
set scratch [file join [scenario_env TMPDIR /tmp] scenario_report.[pid]]
set report_count 0
file mkdir $scratch

# design
foreach path $liberty {
  read_liberty $path
}
if {[info commands ord::get_db] ne ""} {
  foreach path [scenario_env SCENARIO_LEF] {
    read_lef [scenario_file $path]
  }
}
read_verilog $verilog
link_design $top
read_spef $spef

# Every driver with a load must have parasitics. Drivers of nets without
# loads (unused outputs, dummy clock loads) are not extracted.
set unannotated {}
set section ""
foreach line [capture "report_parasitic_annotation -report_unannotated"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    if {$section eq ""} {
      bad_line report_parasitic_annotation $line
    }
    lappend unannotated $pin
  } elseif {[string trim $line] ne ""} {
    bad_line report_parasitic_annotation $line
  }
}
if {$section eq ""} {
  scenario_fail "report_parasitic_annotation printed no summary"
}
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    scenario_fail "report_parasitic_annotation names an unknown pin $name"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  scenario_fail "$spef leaves [llength $missing] loaded drivers without parasitics (first [lindex $missing 0])"
}

# constraints; a clock divided outside the block (the DMA engine's bus clock) has no path
# from its master inside it, and OpenSTA's warning at each update would land in the reports
suppress_msg 1062
foreach {name value} [scenario_env SCENARIO_SDC_VARS "{}"] {
  set ::$name $value
}
foreach {name value} [list ECO_CORNER $corner ECO_ROLE $role] {
  set ::env($name) $value
  set ::$name $value
}
if {[catch {source $sdc} message]} {
  scenario_fail "SDC $sdc: $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set scale [expr {[sta::unit_scale time] / 1e-12}]

# slack totals
foreach {check flag} {setup -max hold -min} {
  foreach {kind command} [list tns "report_tns $flag -digits 6" wns "report_wns $flag -digits 6"] {
    set value ""
    foreach line [capture $command] {
      if {[regexp "^$kind (max|min) (-?\[0-9.\]+)\$" $line -> - number]} {
        set value [expr {$number * $scale}]
      } elseif {[string trim $line] ne ""} {
        bad_line $command $line
      }
    }
    if {$value eq ""} {
      scenario_fail "$command printed no figure"
    }
    set figure(${check}_$kind) $value
  }
}

# violating endpoints, once each across path groups
foreach {check delay} {setup max hold min} {
  set command "report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -digits 6"
  set endpoints {}
  foreach line [capture $command] {
    set line [string trimright $line]
    if {$line eq "" || [string match ---* $line] || [regexp {^\s*(Required|Endpoint)} $line]
        || [regexp {^(max|min)_delay/\S+ group } $line] || $line eq "No paths found."} {
      continue
    }
    if {![regexp {^(\S+) \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name - - slack]} {
      bad_line report_checks $line
    }
    if {$slack < 0} {
      dict set endpoints $name [expr {$slack * $scale}]
    }
  }
  set figure(${check}_count) [dict size $endpoints]
  # OpenSTA's own count treats a slack within its float tolerance of zero as
  # met, so endpoints a thousandth of a ps short may be missing from it only
  set near 0
  dict for {name slack} $endpoints {
    if {$slack > -0.001} {
      incr near
    }
  }
  set expected [sta::endpoint_violation_count $delay]
  if {$expected > $figure(${check}_count) || $expected < $figure(${check}_count) - $near} {
    scenario_fail "report_checks lists $figure(${check}_count) $check violations, OpenSTA counts $expected"
  }
}

# A macro pin whose Liberty limit the block configuration replaces
# (macro_pin_cap, fF) is judged against that figure, as the export and
# sign-off judge it.
set macro_caps [expr {[info exists ::env(SCENARIO_MACRO_CAP)] ? $::env(SCENARIO_MACRO_CAP) : {}}]
set macro_passes 0
proc macro_pin_passes {name value} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  foreach {master_pattern pin_pattern figure} $::macro_caps {
    if {[string match $master_pattern $master] && [string match $pin_pattern $port]} {
      return [expr {$value * [sta::unit_scale capacitance] / 1e-15 <= $figure}]
    }
  }
  return 0
}

# limit violations
set figure(slew_count) 0
set figure(cap_count) 0
set figure(fanout_count) 0
set section ""
foreach line [capture "report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 6"] {
  set line [string trim $line]
  switch -- $line {
    "max slew" { set section slew ; continue }
    "max capacitance" { set section cap ; continue }
    "max fanout" { set section fanout ; continue }
  }
  if {$line eq "" || [string match ---* $line] || [string match "Pin *" $line]} {
    continue
  }
  # a fanout line has no slack figure
  if {$section eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+-?[0-9.]+)?\s+\(VIOLATED\)$} $line -> pin limit value]} {
    bad_line report_check_types $line
  }
  incr figure(${section}_count)
  if {$section eq "cap" && [macro_pin_passes $pin $value]} {
    incr macro_passes
  }
}
foreach {kind function} {slew max_slew_violation_count cap max_capacitance_violation_count fanout max_fanout_violation_count} {
  set expected [sta::$function]
  if {$figure(${kind}_count) != $expected} {
    scenario_fail "report_check_types lists $figure(${kind}_count) $kind violations, OpenSTA counts $expected"
  }
}
set figure(cap_count) [expr {$figure(cap_count) - $macro_passes}]
file delete -force $scratch

# result
set fields {
  setup_wns setup_wns setup_tns setup_tns hold_wns hold_wns hold_tns hold_tns
  setup_violations setup_count hold_violations hold_count
  slew_violations slew_count cap_violations cap_count fanout_violations fanout_count
}
set line "scenario $mode $corner"
foreach {name key} $fields {
  if {[string match *_count $key]} {
    append line " $name $figure($key)"
  } else {
    append line [format " %s %.3f" $name $figure($key)]
  }
}
puts $line
puts ""
puts [format "%-22s %14s" "$mode.$corner" value]
foreach {name key} $fields {
  if {[string match *_count $key]} {
    puts [format "%-22s %14d" $name $figure($key)]
  } else {
    puts [format "%-22s %14.3f" "$name (ps)" $figure($key)]
  }
}
exit 0
