namespace eval eco {
  variable rc_defined 0
  variable detailed_routes 0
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

proc eco::wire_codes {wire} {
  set codes {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend codes [$wire getOpcode $i] [$wire getData $i]
  }
  return $codes
}

# wire codes with the type bits of paths, shorts, junctions and virtual
# wires cleared
proc eco::untyped_codes {codes} {
  set result {}
  foreach {opcode data} $codes {
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend result $opcode $data
  }
  return $result
}

# Encodes a net's wire again with new path types, one for each path (the
# last repeated) or one for all, and returns the old ones. The router takes a wire's type from its
# first path, not from the net, so dbNet setWireType alone keeps nothing.
# The Tcl decoder cannot return a patch rectangle, so its offsets are read
# from the raw codes (opcode 14 and three operands).
proc eco::set_wire_types {net types} {
  set wire [$net getWire]
  set codes [eco::wire_codes $wire]
  set rects {}
  for {set i 0} {$i < [llength $codes]} {incr i 2} {
    if {([lindex $codes $i] & 0x1f) == 14} {
      lappend rects [lmap k {1 3 5 7} {lindex $codes [expr {$i + $k}]}]
    }
  }

  # decode, a path's rule following it
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set old {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path {} [$decoder getLayer]] }
      1 { lappend ops [list junction {} [$decoder getJunctionValue]] }
      2 { lappend ops [list short {} [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend ops [list virtual {} [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lset ops end 1 [$decoder getRule] }
      12 { break }
      default { error "net [$net getName]: unknown wire opcode $op" }
    }
    if {$op <= 3} {
      lappend old [$decoder getWireType]
    }
  }

  # encode
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set path 0
  foreach op $ops {
    set values [lassign $op kind]
    if {$kind in {path junction short virtual}} {
      set values [lassign $values rule]
      lappend values [lindex $types [expr {min($path, [llength $types] - 1)}]]
      if {$rule ne ""} {
        lappend values $rule
      }
      incr path
    }
    switch -- $kind {
      path - junction { $encoder newPath {*}$values }
      short { $encoder newPathShort {*}$values }
      virtual { $encoder newPathVirtualWire {*}$values }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia {*}$values }
      tech_via { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
    }
  }
  $encoder end

  if {[eco::untyped_codes [eco::wire_codes $wire]] ne [eco::untyped_codes $codes]} {
    error "the wire of net [$net getName] changed when its type was set"
  }
  return $old
}

# Clock and dont-touch nets by the rule of the design part: clock nets,
# supply nets, nets with a macro pin and nets marked in the database.
proc eco::dont_touch_nets {block} {
  set clock [eco::clock_nets $block]
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    set touch [expr {[eco::is_supply $net] || [dict exists $clock $name] || [$net isDoNotTouch]}]
    if {!$touch} {
      foreach iterm [$net getITerms] {
        if {[eco::master_class [[$iterm getInst] getMaster]] eq "block"} {
          set touch 1
          break
        }
      }
    }
    if {$touch} {
      dict set nets $name 1
    }
  }
  return $nets
}

# Nets outside the reroute set get FIXED wires, every one or the dont-touch
# ones by reroute_keep, so the repair passes of detailed route cannot rip
# them up. Each net joins the caller's list before it changes, so a failure
# part way can still be undone.
proc eco::keep_wires {block reroute kept_var} {
  upvar 1 $kept_var kept
  set mode [eco::setting reroute_keep]
  if {$mode eq "none"} {
    return
  }
  if {$mode eq "dont_touch"} {
    eco::require_liberty eco_route
    set chosen [eco::dont_touch_nets $block]
  }
  set skipped {}
  foreach name $reroute {
    dict set skipped $name 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $skipped $name]} {
      continue
    }
    if {$mode eq "dont_touch" && ![dict exists $chosen $name]} {
      continue
    }
    lappend kept [list $net [$net getWireType] {}]
    set types [eco::set_wire_types $net FIXED]
    if {[llength [lsort -unique $types]] == 1} {
      set types [lindex $types 0]
    }
    lset kept end 2 $types
    $net setWireType FIXED
  }
}

# Marked nets get their wire types back. Those whose wires the router wrote
# anew, which it does only to a net it did not read as FIXED, are returned.
proc eco::release_wires {kept} {
  set rewritten {}
  foreach entry $kept {
    lassign $entry net type paths
    if {[llength $paths] && [$net getWire] ne "NULL"} {
      if {[lsort -unique [eco::set_wire_types $net $paths]] ne "FIXED"} {
        lappend rewritten [$net getName]
      }
    }
    $net setWireType $type
  }
  return $rewritten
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

proc eco::kept_note {count} {
  if {$count == 0} {
    return ""
  }
  return " with the wires of $count other nets kept FIXED (reroute_keep [eco::setting reroute_keep]), which may block the route"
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

  # The router reads the wires once a session and keeps its own copy, in
  # which a net read as FIXED stays fixed. Wires are kept only when this is
  # the session's first detailed route.
  if {$::eco::detailed_routes > 0 && [eco::setting reroute_keep] ne "none"} {
    eco::fail $command "wires can be kept only in the first detailed route of a session\
      (reroute_keep [eco::setting reroute_keep]); route in a new session"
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

  set kept {}
  set stopped {}
  set failed [catch {
    eco::step $command keep_wires {
      eco::keep_wires $block $nets kept
    }
    eco::step $command detailed_route {
      incr ::eco::detailed_routes
      lassign [eco::detailed_route $drc $log] code message text
      if {$code && ![string match *DRT-1231* "$message $text"]} {
        error "$message[eco::kept_note [llength $kept]]"
      }
      if {$code || [llength $repeat]} {
        set stopped [lsort -unique [concat $repeat [eco::drt1231_nets $block $text]]]
        if {[llength $stopped] == 0} {
          error "detailed route stopped with DRT-1231 but named no net"
        }
        set fixed {}
        foreach entry $kept {
          if {[[lindex $entry 0] getName] in $stopped} {
            lappend fixed [[lindex $entry 0] getName]
          }
        }
        if {[llength $fixed]} {
          error "DRT-1231 named [join $fixed], whose wires were kept FIXED, and the router keeps them\
            fixed for the rest of the session (reroute_keep none routes them)"
        }
        eco::destroy_wires $block $stopped
        lassign [eco::detailed_route $drc "$log.2"] code message text
        if {$code} {
          error "second detailed route after DRT-1231 on [join $stopped]: $message[eco::kept_note [llength $kept]]"
        }
      }
    }
  } message options]

  # types back even after a failure
  set count [llength $kept]
  set released [catch {eco::release_wires $kept} rewritten]
  if {$failed} {
    return -options $options $message
  }
  if {$released} {
    eco::fail $command "step release_wires failed: $rewritten"
  }
  if {[llength $rewritten]} {
    eco::fail $command "detailed route wrote the kept wires of [llength $rewritten] nets anew\
      ([lindex $rewritten 0] first), so the router had read the design earlier in this session,\
      for example in check_drc, and kept none of them; route in a new session or set reroute_keep none"
  }
  if {![design_is_routed]} {
    eco::fail $command "step detailed_route left unrouted nets[eco::kept_note $count]"
  }
  set ::eco::touched_nets {}
  return [dict create drt1231 $stopped violations [eco::drc_count $drc] nets [llength $nets] kept $count]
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
