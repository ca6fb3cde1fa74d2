namespace eval eco {
  variable config {}
  variable settings {}

  # keys written to the export for the engine
  variable engine_keys {
    buffers delay_cells inverters vt dont_use
    margin_setup margin_hold margin_slew margin_cap
    reach_rows region_rows region_share region_util
    area_allowance area_reserve max_moves min_gain setup_trade
    setup_rebuffer setup_pairs setup_joint setup_unbuffer reconverge derate wire_res wire_cap
  }

  # keys used by the Tcl layer alone
  variable layer_keys {
    filler_masters decap_masters tie_masters rc_corners rc_scale
    signal_layers clock_layers layer_adjustment detailed_route_args
    reroute_keep macro_halo macro_pin_keepout threads child_timeout
  }
}

proc eco::load_kit {path} {
  variable engine_keys
  variable layer_keys
  if {![file readable $path]} {
    eco::fail eco_config "cannot read kit settings $path"
  }
  set interp [interp create]
  set before [$interp eval {info globals}]
  if {[catch {$interp eval [list source $path]} message]} {
    interp delete $interp
    eco::fail eco_config "kit settings $path: $message"
  }
  set kit {}
  foreach name [$interp eval {info globals}] {
    if {$name in $before} {
      continue
    }
    if {[$interp eval [list array exists $name]]} {
      interp delete $interp
      eco::fail eco_config "kit settings $path: $name must be a plain variable"
    }
    dict set kit $name [$interp eval [list set $name]]
  }
  interp delete $interp
  foreach key [concat $engine_keys $layer_keys] {
    if {![dict exists $kit $key]} {
      eco::fail eco_config "kit settings $path do not set $key"
    }
  }
  return $kit
}

# Block configuration commands run in a child interpreter that records
# them, so a configuration cannot reach into the session.
proc eco::config_command {name args} {
  variable loading
  set where "[dict get $loading file]"
  switch -- $name {
    database - engine - run_dir {
      if {[llength $args] != 1} {
        eco::fail eco_config "$where: $name takes one path"
      }
      dict set loading $name [eco::config_path [lindex $args 0]]
    }
    kit {
      if {[llength $args] != 1} {
        eco::fail eco_config "$where: kit takes a name or a path"
      }
      set kit [lindex $args 0]
      if {![string match *.tcl $kit]} {
        set kit [file join $::eco::repo_root kits $kit.tcl]
      }
      dict set loading kit_file [eco::config_path $kit]
    }
    lef {
      foreach path [concat {*}$args] {
        dict lappend loading lef [eco::config_path $path]
      }
    }
    clock_ports {
      dict set loading clock_ports [concat {*}$args]
    }
    rounds {
      if {[llength $args] != 1 || ![string is integer -strict [lindex $args 0]] || [lindex $args 0] < 1} {
        eco::fail eco_config "$where: rounds takes a positive integer"
      }
      dict set loading rounds [lindex $args 0]
    }
    setting {
      if {[llength $args] < 2} {
        eco::fail eco_config "$where: setting takes a key and a value"
      }
      dict set loading overrides [lindex $args 0] [lrange $args 1 end]
    }
    corner {
      set corner [lindex $args 0]
      set options [lrange $args 1 end]
      if {$corner eq "" || [llength $options] % 2} {
        eco::fail eco_config "$where: corner NAME -role ROLE -rc RC -liberty FILES"
      }
      set entry {role "" rc "" liberty {}}
      foreach {key value} $options {
        switch -- $key {
          -role { dict set entry role $value }
          -rc { dict set entry rc $value }
          -liberty { dict set entry liberty [lmap path $value {eco::config_path $path}] }
          default { eco::fail eco_config "$where: corner $corner: unknown option $key" }
        }
      }
      if {[dict get $entry role] ni {slow fast typical}} {
        eco::fail eco_config "$where: corner $corner: role must be slow, fast or typical"
      }
      if {[dict get $entry rc] eq "" || [llength [dict get $entry liberty]] == 0} {
        eco::fail eco_config "$where: corner $corner needs -rc and -liberty"
      }
      dict set loading corners $corner $entry
    }
    mode {
      set mode [lindex $args 0]
      set options [lrange $args 1 end]
      if {$mode eq "" || [llength $options] % 2} {
        eco::fail eco_config "$where: mode NAME -sdc FILE ?-vars LIST? ?-env LIST?"
      }
      set entry {sdc "" vars {} env {}}
      foreach {key value} $options {
        switch -- $key {
          -sdc { dict set entry sdc [eco::config_path $value] }
          -vars { dict set entry vars $value }
          -env { dict set entry env $value }
          default { eco::fail eco_config "$where: mode $mode: unknown option $key" }
        }
      }
      if {[dict get $entry sdc] eq ""} {
        eco::fail eco_config "$where: mode $mode needs -sdc"
      }
      if {[llength [dict get $entry vars]] % 2 || [llength [dict get $entry env]] % 2} {
        eco::fail eco_config "$where: mode $mode: -vars and -env take name and value pairs"
      }
      dict set loading modes $mode $entry
    }
    macro_pin_cap {
      if {[llength $args] != 3 || ![string is double -strict [lindex $args 2]] || [lindex $args 2] <= 0} {
        eco::fail eco_config "$where: macro_pin_cap MASTER_PATTERN PIN_PATTERN FF"
      }
      dict lappend loading macro_pin_cap $args
    }
    rc_rules {
      if {[llength $args] != 2} {
        eco::fail eco_config "$where: rc_rules RC FILE"
      }
      dict set loading rc_rules [lindex $args 0] [eco::config_path [lindex $args 1]]
    }
  }
}

proc eco::config_path {path} {
  variable loading
  if {$path eq ""} {
    return ""
  }
  return [file normalize [file join [dict get $loading dir] $path]]
}

proc eco_config {args} {
  if {[llength $args] != 1} {
    eco::fail eco_config "usage: eco_config FILE"
  }
  set path [file normalize [lindex $args 0]]
  if {![file readable $path]} {
    eco::fail eco_config "cannot read block configuration $path"
  }
  set ::eco::loading [dict create file $path dir [file dirname $path] \
    database "" lef {} kit_file "" corners {} modes {} clock_ports {} \
    rc_rules {} engine "" rounds 4 run_dir "" overrides {} macro_pin_cap {}]
  if {[info exists ::env(ECO_ENGINE)]} {
    dict set ::eco::loading engine $::env(ECO_ENGINE)
  }

  set interp [interp create]
  foreach name {database engine run_dir kit lef clock_ports rounds setting corner mode rc_rules macro_pin_cap} {
    $interp alias $name eco::config_command $name
  }
  $interp eval [list set config_dir [file dirname $path]]
  $interp eval [list set repo_root $::eco::repo_root]
  set code [catch {$interp eval [list source $path]} message]
  interp delete $interp
  if {$code} {
    if {![string match "eco_config:*" $message]} {
      set message "eco_config: $path: $message"
    }
    return -code error $message
  }
  set loaded $::eco::loading

  foreach key {database kit_file} {
    if {[dict get $loaded $key] eq ""} {
      eco::fail eco_config "$path does not name the [string map {_file {}} $key]"
    }
  }
  if {[dict size [dict get $loaded corners]] == 0 || [dict size [dict get $loaded modes]] == 0} {
    eco::fail eco_config "$path needs at least one corner and one mode"
  }
  if {[llength [dict get $loaded clock_ports]] == 0} {
    eco::fail eco_config "$path does not name the clock source ports"
  }
  set files [list [dict get $loaded database]]
  lappend files {*}[dict get $loaded lef]
  dict for {corner entry} [dict get $loaded corners] {
    lappend files {*}[dict get $entry liberty]
  }
  dict for {mode entry} [dict get $loaded modes] {
    lappend files [dict get $entry sdc]
  }
  foreach file $files {
    if {![file readable $file]} {
      eco::fail eco_config "$path names a missing file $file"
    }
  }

  set kit [eco::load_kit [dict get $loaded kit_file]]
  dict for {key value} [dict get $loaded overrides] {
    if {![dict exists $kit $key]} {
      eco::fail eco_config "$path: unknown setting $key"
    }
    if {[llength $value] == 1} {
      set value [lindex $value 0]
    }
    dict set kit $key $value
  }
  if {[dict get $kit reroute_keep] ni {all dont_touch none}} {
    eco::fail eco_config "$path: reroute_keep must be all, dont_touch or none, not '[dict get $kit reroute_keep]'"
  }

  # extraction rules per RC corner, from the kit unless the block names them
  set rules [dict get $kit rc_corners]
  dict for {rc file} [dict get $loaded rc_rules] {
    dict set rules $rc $file
  }
  dict for {corner entry} [dict get $loaded corners] {
    set rc [dict get $entry rc]
    if {![dict exists $rules $rc]} {
      eco::fail eco_config "corner $corner uses RC corner $rc, which has no extraction rules"
    }
    if {![file readable [dict get $rules $rc]]} {
      eco::fail eco_config "extraction rules [dict get $rules $rc] of RC corner $rc are missing"
    }
  }
  dict set loaded rc_rules $rules

  set ::eco::config $loaded
  set ::eco::settings $kit
  unset ::eco::loading
  return $path
}

proc eco::require_config {command} {
  variable config
  if {$config eq ""} {
    eco::fail $command "no block configuration loaded (eco_config FILE)"
  }
}

proc eco::setting {key} {
  variable settings
  if {![dict exists $settings $key]} {
    eco::fail eco "setting $key is not defined"
  }
  return [dict get $settings $key]
}

proc eco::config_get {key} {
  variable config
  return [dict get $config $key]
}

proc eco::rc_corners {} {
  set used {}
  dict for {corner entry} [eco::config_get corners] {
    set rc [dict get $entry rc]
    if {$rc ni $used} {
      lappend used $rc
    }
  }
  return $used
}
