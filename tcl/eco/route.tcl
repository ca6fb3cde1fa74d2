namespace eval eco {
  variable rc_defined 0
}

proc eco::destroy_wires {block nets} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# nets of the pins named by DRT-1231
proc eco::drt1231_nets {block log} {
  set nets {}
  foreach line [split $log "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach {match pin} [regexp -all -inline {[Pp]in\s+(\S+)} $line] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set bterm [$block findBTerm [string range $pin [expr {$slash + 1}] end]]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    foreach {match net} [regexp -all -inline {[Nn]et\s+(\S+)} $line] {
      if {[$block findNet $net] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc eco::detailed_route {drc log} {
  set arguments [concat [eco::setting detailed_route_args] [list -output_drc $drc]]
  set code [catch {tee -file $log [list detailed_route {*}$arguments]} message]
  set channel [open $log r]
  set text [read $channel]
  close $channel
  return [list $code $message $text]
}

proc eco::drc_count {drc} {
  if {![file exists $drc]} {
    return 0
  }
  set count 0
  foreach line [eco::read_lines $drc eco_route] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  return $count
}

proc eco_route {args} {
  set command eco_route
  eco::require_config $command
  set block [eco::block $command]
  set dir .
  set repeat {}
  foreach {key value} $args {
    switch -- $key {
      -dir { set dir $value }
      -drt1231 { set repeat $value }
      default { eco::fail $command "unknown option $key" }
    }
  }
  if {[llength $args] % 2} {
    eco::fail $command "usage: eco_route ?-dir DIR? ?-drt1231 NETS?"
  }
  if {!$::eco::incremental} {
    eco::fail $command "no incremental route is open; run eco_apply first"
  }
  file mkdir $dir
  set drc [file join $dir drc.rpt]
  set log [file join $dir detailed_route.log]
  set nets $::eco::touched_nets

  eco::step $command destroy_wires {
    eco::destroy_wires $block $nets
  }
  eco::step $command global_route_end {
    global_route -end_incremental
    set ::eco::incremental 0
  }

  set stopped {}
  eco::step $command detailed_route {
    lassign [eco::detailed_route $drc $log] code message text
    if {$code && ![string match *DRT-1231* "$message $text"]} {
      error $message
    }
    if {$code || [llength $repeat]} {
      set stopped [lsort -unique [concat $repeat [eco::drt1231_nets $block $text]]]
      if {[llength $stopped] == 0} {
        error "detailed route stopped with DRT-1231 but named no net"
      }
      eco::destroy_wires $block $stopped
      lassign [eco::detailed_route $drc "$log.2"] code message text
      if {$code} {
        error "second detailed route after DRT-1231 on [join $stopped]: $message"
      }
    }
  }
  if {![design_is_routed]} {
    eco::fail $command "step detailed_route left unrouted nets"
  }
  set ::eco::touched_nets {}
  return [dict create drt1231 $stopped violations [eco::drc_count $drc] nets [llength $nets]]
}

proc eco_extract {args} {
  set command eco_extract
  eco::require_config $command
  eco::block $command
  if {[llength $args] != 1} {
    eco::fail $command "usage: eco_extract DIR"
  }
  set dir [lindex $args 0]
  file mkdir $dir
  set rules [eco::config_get rc_rules]
  if {!$::eco::rc_defined} {
    define_process_corner -ext_model_index 0 X
    set ::eco::rc_defined 1
  }
  set written {}
  foreach rc [eco::rc_corners] {
    set path [file join $dir $rc.spef]
    set temp "$path.tmp[pid]"
    eco::step $command "extract $rc" {
      extract_parasitics -ext_model_file [dict get $rules $rc]
      write_spef $temp
      file rename -force $temp $path
    }
    file delete -force $temp
    lappend written $path
  }
  return $written
}
