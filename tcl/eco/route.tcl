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
  set length [odb::dbWire_length $wire]
  for {set i 0} {$i < $length} {incr i} {
    lappend codes [odb::dbWire_getOpcode $wire $i] [odb::dbWire_getData $wire $i]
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

# Wire codes and centre-line box of every net with a wire outside the
# skipped set, as NAME {CODES {X0 Y0 X1 Y1}}. The box is empty for a wire
# with no point.
proc eco::wire_snapshot {block skipped} {
  set snapshot {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    set name [$net getName]
    if {$wire eq "NULL" || [dict exists $skipped $name]} {
      continue
    }
    set codes {}
    set xs {}
    set ys {}
    set length [odb::dbWire_length $wire]
    for {set i 0} {$i < $length} {incr i} {
      set opcode [odb::dbWire_getOpcode $wire $i]
      set data [odb::dbWire_getData $wire $i]
      lappend codes $opcode $data
      switch -- [expr {$opcode & 0x1f}] {
        4 { lappend xs $data }
        5 { lappend ys $data }
      }
    }
    set box {}
    if {[llength $xs] && [llength $ys]} {
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    dict set snapshot $name [list $codes $box]
  }
  return $snapshot
}

# untouched nets whose wire codes differ from the snapshot
proc eco::changed_wires {block snapshot skipped} {
  set changed {}
  dict for {name entry} $snapshot {
    if {[dict exists $skipped $name]} {
      continue
    }
    set net [$block findNet $name]
    set codes {}
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set codes [eco::wire_codes [$net getWire]]
    }
    if {$codes ne [lindex $entry 0]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# Grid of boxes for the nearness test, as a dict of the bin size, the
# boxes and the box indices of each bin
proc eco::box_grid {boxes size} {
  set bins {}
  set index 0
  foreach box $boxes {
    foreach key [eco::grid_keys $box $size] {
      dict lappend bins $key $index
    }
    incr index
  }
  return [dict create size $size boxes $boxes bins $bins]
}

proc eco::grid_keys {box size} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set ix [expr {$x0 / $size}]} {$ix <= $x1 / $size} {incr ix} {
    for {set iy [expr {$y0 / $size}]} {$iy <= $y1 / $size} {incr iy} {
      lappend keys $ix,$iy
    }
  }
  return $keys
}

# 1 when the box meets or touches a box of the grid
proc eco::grid_near {grid box} {
  lassign $box x0 y0 x1 y1
  set bins [dict get $grid bins]
  set boxes [dict get $grid boxes]
  foreach key [eco::grid_keys $box [dict get $grid size]] {
    if {![dict exists $bins $key]} {
      continue
    }
    foreach index [dict get $bins $key] {
      lassign [lindex $boxes $index] bx0 by0 bx1 by1
      if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc eco::widen {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Pin access of the new, resized and moved cells against the wires of the
# nets outside the reroute set. Writes access.txt, runs the engine on it
# and returns a dict of the nets to release and the refused pins, each
# refusal as {INST PIN NET WHY}.
proc eco::check_access {block dir cells snapshot command} {
  set access [eco::access_layers $command]
  set roles [eco::access_roles $access]
  set via [eco::access_via $access $command]

  # A shape counts when it comes within the largest spacing and via extent
  # of a cell.
  set margin 0
  set width 0
  foreach entry $access {
    set margin [expr {max($margin, [lindex $entry 2])}]
    set width [expr {max($width, [[lindex $entry 1] getWidth])}]
  }
  set extent 0
  dict for {role box} $via {
    foreach value $box {
      set extent [expr {max($extent, abs($value))}]
    }
  }
  set margin [expr {$margin + $extent}]
  set reach [expr {max($extent, $width)}]

  set insts {}
  set boxes {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
      set box [$inst getBBox]
      lappend boxes [eco::widen [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin]
    }
  }
  if {[llength $insts] == 0} {
    return [dict create released {} refused {}]
  }
  set grid [eco::box_grid $boxes [expr {10 * [$block getDbUnitsPerMicron]}]]

  # Shapes of the nearby nets that the reroute keeps. A wire that is not
  # kept can be ripped up by the router, so it blocks nothing.
  eco::require_liberty $command
  set dont_touch [eco::dont_touch_nets $block]
  set mode [eco::setting reroute_keep]
  set vias {}
  set shapes {}
  set flags {}
  dict for {name entry} $snapshot {
    lassign $entry codes box
    if {![llength $box] || ![eco::grid_near $grid [eco::widen $box $reach]]} {
      continue
    }
    if {$mode eq "none" || ($mode eq "dont_touch" && ![dict exists $dont_touch $name])} {
      continue
    }
    set net [$block findNet $name]
    foreach shape [eco::wire_shapes [$net getWire] $roles vias $codes] {
      if {[eco::grid_near $grid [lrange $shape 1 4]]} {
        lappend shapes [list $name {*}$shape]
      }
    }
    dict set flags $name [expr {[dict exists $dont_touch $name] ? "dont_touch" : "-"}]
  }
  foreach net [$block getNets] {
    set swires [$net getSWires]
    if {[llength $swires] == 0} {
      continue
    }
    set name [$net getName]
    foreach swire $swires {
      foreach sbox [$swire getWires] {
        if {![eco::grid_near $grid [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          continue
        }
        foreach shape [eco::box_shapes $sbox $roles vias] {
          if {[eco::grid_near $grid [lrange $shape 1 4]]} {
            lappend shapes [list $name {*}$shape]
          }
        }
      }
    }
    dict set flags $name [expr {[dict exists $dont_touch $name] ? "dont_touch" : "-"}]
  }

  set input [file join $dir access.txt]
  eco::write_file $input out {
    puts $out "eco-access 1"
    puts $out "dbu [$block getDbUnitsPerMicron]"
    eco::access_header $out $access $via
    set masters {}
    foreach inst $insts {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    # the engine places master shapes by the master's size
    foreach name [lsort [dict keys $masters]] {
      set master [dict get $masters $name]
      puts $out "master $name [eco::master_class $master] [$master getWidth] [$master getHeight]"
    }
    foreach name [lsort [dict keys $masters]] {
      foreach shape [eco::master_shapes [dict get $masters $name] $roles vias] {
        puts $out "master_shape $name [join $shape]"
      }
    }
    foreach inst $insts {
      puts $out "cell [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          puts $out "pin_net [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
        }
      }
    }
    foreach shape $shapes {
      set name [lindex $shape 0]
      puts $out "shape $name [dict get $flags $name] [join [lrange $shape 1 end]]"
    }
    puts $out "end"
  }

  # engine
  set engine [eco::config_get engine]
  if {$engine eq "" || ![file executable $engine]} {
    error "engine '$engine' is not an executable; set engine in the block configuration or ECO_ENGINE"
  }
  set result [file join $dir access-result.txt]
  set output [file join $dir access.out]
  file delete -force $result
  if {[catch {exec $engine -access $input $result >& $output}]} {
    set tail [lrange [eco::read_lines $output $command] end-3 end]
    error "engine failed on $input: [string trim [join $tail { }]] (output $output)"
  }
  return [eco::read_access_result $result $insts $flags $command]
}

proc eco::read_access_result {path insts flags command} {
  set lines [eco::read_lines $path $command]
  if {[string trim [lindex $lines 0]] ne "eco-access-result 1"} {
    error "$path:1: not an access result (eco-access-result 1)"
  }
  set cells [lmap inst $insts {$inst getName}]
  set released {}
  set refused {}
  set records 0
  set complete 0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [eco::fields $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {$complete} {
      error "$path:$number: text after the end line"
    }
    switch -- [lindex $fields 0] {
      release {
        if {[llength $fields] != 5} {
          error "$path:$number: release takes NET INST PIN WHY"
        }
        lassign $fields - net inst pin why
        if {![dict exists $flags $net]} {
          error "$path:$number: net $net has no shape in the access input"
        }
        if {[dict get $flags $net] eq "dont_touch"} {
          error "$path:$number: dont_touch net $net cannot be released"
        }
        lappend released $net
        incr records
      }
      refuse {
        if {[llength $fields] != 5} {
          error "$path:$number: refuse takes INST PIN NET WHY"
        }
        lassign $fields - inst pin net why
        if {$inst ni $cells} {
          error "$path:$number: instance $inst is not a cell of the access input"
        }
        lappend refused [list $inst $pin $net $why]
        incr records
      }
      end {
        if {[llength $fields] != 2 || [lindex $fields 1] != $records} {
          error "$path:$number: end counts [lindex $fields 1] records, the file has $records"
        }
        set complete 1
      }
      default {
        error "$path:$number: unknown record [lindex $fields 0]"
      }
    }
  }
  if {!$complete} {
    error "$path has no end line; the result is incomplete"
  }
  return [dict create released [lsort -unique $released] refused $refused]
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
  set recorded ""
  foreach {key value} $args {
    switch -- $key {
      -dir { set dir $value }
      -drt1231 { set repeat $value }
      -release { set recorded [list [lsort -unique $value]] }
      default { eco::fail $command "unknown option $key" }
    }
  }
  if {[llength $args] % 2} {
    eco::fail $command "usage: eco_route ?-dir DIR? ?-drt1231 NETS? ?-release NETS?"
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
  set edited {}
  foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set edited $name 1
    }
  }

  # pin access of the edited cells
  set snapshot [eco::wire_snapshot $block $edited]
  set access {}
  eco::step $command access {
    set access [eco::check_access $block $dir $::eco::touched_cells $snapshot $command]
    set refused [dict get $access refused]
    if {[llength $refused]} {
      set ::eco::refusal [lmap inst [lsort -unique [lmap item $refused {lindex $item 0}]] {list access inst $inst}]
      error "dont-touch wires block [join [lmap item $refused {
        lassign $item inst pin net why
        format "%s/%s (%s, %s)" $inst $pin $net $why
      }] {, }]"
    }
    if {[llength $recorded] && [dict get $access released] ne [lindex $recorded 0]} {
      error "the check releases {[dict get $access released]} where the round released {[lindex $recorded 0]}"
    }
  }
  set released [dict get $access released]
  set reroute [concat $nets $released]

  eco::step $command destroy_wires {
    eco::destroy_wires $block $reroute
  }
  eco::step $command global_route_end {
    global_route -end_incremental
    set ::eco::incremental 0
  }

  set kept {}
  set stopped {}
  set failed [catch {
    eco::step $command keep_wires {
      eco::keep_wires $block $reroute kept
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
          set ::eco::refusal [lmap net $fixed {list detailed_route net $net}]
          error "DRT-1231 named [join $fixed], whose wires were kept FIXED, and the router keeps them\
            fixed for the rest of the session (reroute_keep none routes them)"
        }
        eco::destroy_wires $block $stopped
        lassign [eco::detailed_route $drc "$log.2"] code message text
        if {$code} {
          set named [eco::drt1231_nets $block $text]
          if {[string match *DRT-1231* "$message $text"] && [llength $named]} {
            set ::eco::refusal [lmap net $named {list detailed_route net $net}]
          }
          error "second detailed route after DRT-1231 on [join $stopped]: $message[eco::kept_note [llength $kept]]"
        }
      }
    }
  } message options]

  # types back even after a failure
  set count [llength $kept]
  set restored [catch {eco::release_wires $kept} rewritten]
  if {$failed} {
    return -options $options $message
  }
  if {$restored} {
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

  # untouched wires that the route changed
  set skipped $edited
  foreach name $released {
    dict set skipped $name 1
  }
  set changed [eco::changed_wires $block $snapshot $skipped]

  set cells $::eco::touched_cells
  set ::eco::touched_nets {}
  set ::eco::touched_cells {}
  return [dict create drt1231 $stopped violations [eco::drc_count $drc] nets [llength $nets] kept $count \
    released $released edited_nets [dict size $edited] changed_nets $changed \
    routed [lsort [concat [dict keys $edited] $released]] cells $cells]
}

# The router does not count a short or spacing marker against a FIXED wire,
# so the routed database is checked again by check_drc in a session that
# reads it afresh. The count file shows that check_drc returned.
proc eco_check_route {args} {
  set command eco_check_route
  set block [eco::block $command]
  if {[llength $args] != 1} {
    eco::fail $command "usage: eco_check_route DIR"
  }
  set dir [lindex $args 0]
  file mkdir $dir
  set report [file join $dir check_drc.rpt]
  set counted [file join $dir check_drc.count]
  file delete -force $report $counted

  # check_drc works in tiles of 7 by 7 gcells. The routed gcells make
  # tiles of some 50 um on the DMA engine, where the check took over 3
  # minutes, so the grid is set for 29 um tiles. The session writes no
  # database, so the grid change is never kept.
  set_thread_count [eco::setting threads]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  set die [$block getDieArea]
  set step [expr {min(29 * [$block getDbUnitsPerMicron] / 7, [$die dx] / 2, [$die dy] / 2)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  drt::check_drc -output_file $report -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  eco::write_text $counted "$count\n"
}

# Markers of a check_drc report as {TYPE SOURCES BOX}, the box in DBU
proc eco::read_drc_report {path dbu command} {
  set markers {}
  set number 0
  foreach line [eco::read_lines $path $command] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list [string trim $type] {} {}]
    } elseif {[llength $markers] == 0} {
      eco::fail $command "$path:$number: '$line' comes before the first violation"
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      lset markers end 1 [eco::fields $sources]
    } elseif {[regexp {^bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer \S+$} $line -> x0 y0 x1 y1]} {
      lset markers end 2 [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } else {
      eco::fail $command "$path:$number: unknown line '$line'"
    }
  }
  foreach marker $markers {
    if {[llength [lindex $marker 2]] != 4} {
      eco::fail $command "$path: marker '[lindex $marker 0]' has no box"
    }
  }
  return $markers
}

proc eco::box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# The edit object that a marker on a routed net points to: the edited cell
# with the net's pin nearest the marker, or the net when no edited cell
# has a pin on it.
proc eco::marker_owner {block net_name box cells} {
  set net [$block findNet $net_name]
  set best ""
  set nearest inf
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    if {$inst ni $cells} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [eco::box_distance $box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    return [list net $net_name]
  }
  return [list inst $best]
}

# Sorts the markers of the route check. A marker between a routed net and
# any other source is the round's, and refuses the edit object that owns
# it. A marker that names no routed net but names a net whose wire the
# route changed cannot be tied to an edit. Markers of routed nets alone
# are the router's own count, and markers on untouched wires were in the
# input.
proc eco::sort_markers {block markers routed cells changed} {
  set refused {}
  set unowned {}
  set own 0
  foreach marker $markers {
    lassign $marker type sources box
    set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
    set ours [lmap net $nets {expr {$net in $routed ? $net : [continue]}}]
    set others [lmap source $sources {
      expr {[string match net:* $source] && [string range $source 4 end] in $routed ? [continue] : $source}
    }]
    if {[llength $ours] && [llength $others]} {
      foreach net [lsort -unique $ours] {
        lappend refused [list route_check {*}[eco::marker_owner $block $net $box $cells]] \
          "$type [join $sources] at [join $box]"
      }
    } elseif {[llength $ours]} {
      incr own
    } elseif {[llength [lmap net $nets {expr {$net in $changed ? $net : [continue]}}]]} {
      lappend unowned "$type [join $sources] at [join $box]"
    }
  }
  return [dict create refused $refused unowned $unowned own $own]
}

# check_drc on the written database in a session of its own. A marker of
# the round fails the step, with a refusal where an edit owns it.
proc eco::check_route_in_child {db dir block routed} {
  set command eco_run
  file mkdir $dir
  set log [file join $dir check_drc.log]
  set script [eco::child_script [file join $dir check_drc.tcl] $db [list "eco_check_route [list $dir]"]]
  lassign [dict get [eco::run_children [list [list check $script $log]]] check] code message
  if {$code} {
    eco::fail $command "route check of $db failed: [string trim $message] (log $log)"
  }
  set counted [file join $dir check_drc.count]
  if {![file exists $counted]} {
    eco::fail $command "route check of $db wrote no marker count (log $log)"
  }
  set count [string trim [lindex [eco::read_lines $counted $command] 0]]
  set report [file join $dir check_drc.rpt]
  set markers {}
  if {[file exists $report]} {
    set markers [eco::read_drc_report $report [$block getDbUnitsPerMicron] $command]
  }
  if {![string is integer -strict $count] || [llength $markers] != $count} {
    eco::fail $command "$report has [llength $markers] markers where check_drc counted '$count'"
  }

  set sorted [eco::sort_markers $block $markers [dict get $routed routed] [dict get $routed cells] \
    [dict get $routed changed_nets]]
  set refused [dict get $sorted refused]
  if {[llength $refused]} {
    set ::eco::refusal [lsort -unique [dict keys $refused]]
    eco::fail $command "step route_check failed: [join [lmap {object marker} $refused {
      format "%s (%s)" [lindex $object 2] $marker
    }] {, }]"
  }
  set unowned [dict get $sorted unowned]
  if {[llength $unowned]} {
    eco::fail $command "step route_check failed: [llength $unowned] markers on wires that the route changed\
      and no edit owns, [lindex $unowned 0] first (report $report)"
  }
  return [dict create markers $count own [dict get $sorted own]]
}

# A kit whose one rule deck serves both RC corners spreads them by a factor
# on every capacitance, given as the SPEF's capacitance unit.
proc eco::scale_spef {path factor} {
  if {$factor == 1} {
    return
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text] != 1} {
    error "$path has no '*C_UNIT 1 PF' line to scale by $factor"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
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
      eco::scale_spef $temp [eco::dict_value [eco::setting rc_scale] $rc 1]
      file rename -force $temp $path
    }
    file delete -force $temp
    lappend written $path
  }
  return $written
}
