namespace eval eco {
  variable master_classes
  array set master_classes {}
  variable clock_info
  array set clock_info {}
}

proc eco::matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco::master_class {master} {
  variable master_classes
  if {[info exists master_classes($master)]} {
    return $master_classes($master)
  }
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set class block
  } elseif {$type eq "CORE_SPACER" || [eco::matches_any $name [eco::setting filler_masters]]} {
    set class [expr {[eco::matches_any $name [eco::setting decap_masters]] ? "decap" : "filler"}]
  } elseif {[eco::matches_any $name [eco::setting decap_masters]]} {
    set class decap
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class tap
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [eco::matches_any $name [eco::setting tie_masters]]} {
    set class tie
  } elseif {$type eq "CORE"} {
    set class core
  } else {
    set class other
  }
  set master_classes($master) $class
  return $class
}

proc eco::is_fill {inst} {
  return [expr {[eco::master_class [$inst getMaster]] in {filler decap}}]
}

proc eco::is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc eco::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Netlist and placement in canonical text. Fillers and decaps are left out
# because every apply removes and restores them.
proc eco::canonical_text {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {[eco::is_fill $inst]} {
      continue
    }
    lappend lines [list [$inst getName] "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"]
  }
  set lines [lmap line [lsort -index 0 $lines] {lindex $line 1}]

  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![eco::is_fill [$iterm getInst]]} {
        lappend pins [eco::iterm_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins "/[$bterm getName]"
    }
    lappend nets [list [$net getName] [string trimright "[$net getName]: [join [lsort $pins] " "]"]]
  }
  foreach net [lsort -index 0 $nets] {
    lappend lines [lindex $net 1]
  }
  return "[join $lines "\n"]\n"
}

proc eco::design_digest {block} {
  return [eco::sha256 [eco::canonical_text $block]]
}

proc eco_digest {} {
  return [eco::design_digest [eco::block eco_digest]]
}

proc eco::cell_area {block} {
  set area 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[eco::master_class $master] in {core tie}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# The clock network trace and the checks of buffer and pin-swap functions
# need Liberty cells, so a session with none loaded reads the first slow
# corner's files.
proc eco::require_liberty {command} {
  if {[llength [get_libs -quiet *]] == 0} {
    eco::read_corner_liberty [eco::first_corner] $command
  }
}

# Register clock pins of a master, from its Liberty cell. A master with any
# register clock pin is a register or latch and ends the clock network.
proc eco::master_clock_pins {master} {
  variable clock_info
  if {[info exists clock_info($master)]} {
    return $clock_info($master)
  }
  set pins {}
  set cell [lindex [get_lib_cells -quiet "*/[$master getName]"] 0]
  if {$cell ne ""} {
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        lappend pins [get_name $port]
      }
    }
  }
  set clock_info($master) $pins
  return $pins
}

proc eco::clock_nets {block} {
  set queue {}
  foreach port [eco::config_get clock_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      eco::fail eco_export "clock source port $port is not in the design"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }

  set clock {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [$net getName]
    if {[dict exists $clock $name]} {
      continue
    }
    dict set clock $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[eco::master_class $master] eq "block"} {
        continue
      }
      if {[llength [eco::master_clock_pins $master]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # nets marked by clock tree synthesis count as well
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock [$net getName] 1
    }
  }
  return $clock
}

proc eco::expand_masters {patterns} {
  set names [lsort [lmap master [eco::all_masters] {$master getName}]]
  set vt [eco::setting vt]
  set result {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    foreach {group vt_pattern} $vt {
      foreach name $matched {
        if {[string match $vt_pattern $name] && $name ni $result} {
          lappend result $name
        }
      }
    }
    foreach name $matched {
      if {$name ni $result} {
        lappend result $name
      }
    }
  }
  return $result
}

proc eco::all_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    lappend masters {*}[$lib getMasters]
  }
  return $masters
}

proc eco::placement_status {inst} {
  set status [$inst getPlacementStatus]
  switch -- $status {
    PLACED { return placed }
    FIRM { return firm }
    FIXED - COVER { return fixed }
    LOCKED { return locked }
  }
  eco::fail eco_export "instance [$inst getName] is not placed ($status)"
}

# placement blockages, macro halos and pin-access keep-outs
proc eco::blocked_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind]
  }
  set halo [expr {round([eco::setting macro_halo] * $dbu)}]
  set keepout [expr {round([eco::setting macro_pin_keepout] * $dbu)}]
  foreach inst [$block getInsts] {
    if {[eco::master_class [$inst getMaster]] ne "block"} {
      continue
    }
    set box [$inst getBBox]
    set left $halo
    set bottom $halo
    set right $halo
    set top $halo
    set own [$inst getHalo]
    if {$own ne "NULL"} {
      set left [expr {max($left, [$own xMin])}]
      set bottom [expr {max($bottom, [$own yMin])}]
      set right [expr {max($right, [$own xMax])}]
      set top [expr {max($top, [$own yMax])}]
    }
    if {$left + $bottom + $right + $top > 0} {
      lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] halo]
    }
    if {$keepout > 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        lappend boxes [list [expr {[$pin xMin] - $keepout}] [expr {[$pin yMin] - $keepout}] \
          [expr {[$pin xMax] + $keepout}] [expr {[$pin yMax] + $keepout}] keepout]
      }
    }
  }
  return $boxes
}

# centre of the first pin of a port, or nothing when that pin is not placed
proc eco::port_point {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} || [llength [$bpin getBoxes]] == 0} {
    return {}
  }
  set box [$bpin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

# The pin layer (lowest routing layer), the cut layer above it and the
# routing layer above that, as {ROLE LAYER SPACING} triples
proc eco::access_layers {command} {
  set pin [lindex [eco::routing_layers] 0]
  if {$pin eq ""} {
    eco::fail $command "the technology has no routing layer"
  }
  set cut [$pin getUpperLayer]
  set route [expr {$cut eq "NULL" ? "NULL" : [$cut getUpperLayer]}]
  if {$cut eq "NULL" || [$cut getType] ne "CUT" || $route eq "NULL" || [$route getType] ne "ROUTING"} {
    eco::fail $command "the technology has no cut and routing layer above the pin layer [$pin getName]"
  }
  set layers {}
  foreach role {pin cut route} layer [list $pin $cut $route] {
    set spacing [$layer getSpacing]
    if {$spacing <= 0} {
      eco::fail $command "layer [$layer getName] has no minimum spacing"
    }
    lappend layers [list $role $layer $spacing]
  }
  return $layers
}

proc eco::access_roles {layers} {
  set roles {}
  foreach entry $layers {
    dict set roles [[lindex $entry 1] getName] [lindex $entry 0]
  }
  return $roles
}

# Boxes of the via from the pin layer to the route layer, one per role,
# relative to the via origin (eco::via_shapes). Several DEFAULT vias may join the two layers
# (IHP SG13G2 has nine), and the first of them in the technology is taken.
proc eco::access_via {layers command} {
  set roles [eco::access_roles $layers]
  set pin [[lindex $layers 0 1] getName]
  set route [[lindex $layers 2 1] getName]
  set chosen ""
  foreach via [[ord::get_db_tech] getVias] {
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    if {$bottom eq "NULL" || $top eq "NULL" || [$bottom getName] ne $pin || [$top getName] ne $route} {
      continue
    }
    if {$chosen eq ""} {
      set chosen $via
    }
    if {[$via isDefault]} {
      set chosen $via
      break
    }
  }
  if {$chosen eq ""} {
    eco::fail $command "the technology has no via from $pin to $route"
  }

  set cache {}
  set boxes {}
  foreach shape [eco::via_shapes $chosen 0 0 $roles cache] {
    dict set boxes [lindex $shape 0] [lrange $shape 1 4]
  }
  set result {}
  foreach role {pin cut route} {
    if {![dict exists $boxes $role]} {
      eco::fail $command "via [$chosen getName] has no box on the $role layer"
    }
    dict set result $role [dict get $boxes $role]
  }
  return $result
}

proc eco::access_header {out layers via} {
  foreach entry $layers {
    lassign $entry role layer spacing
    puts $out "access_layer $role [$layer getName] $spacing"
  }
  dict for {role box} $via {
    puts $out "access_via $role [join $box]"
  }
}

# Boxes of a via placed at X Y on the access layers, as {ROLE X0 Y0 X1 Y1},
# one box per layer. A via array gives the bounding box of its cuts: the
# supply rails of ASAP7 carry a V1 cut every 36 DBU, millions on a large
# block, and a gap between cuts is narrower than a cut widened by its
# spacing, so the bounding box blocks the same via positions.
proc eco::via_shapes {via x y roles cache_var} {
  upvar 1 $cache_var cache
  if {![dict exists $cache $via]} {
    set merged {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![dict exists $roles [$layer getName]]} {
        continue
      }
      set role [dict get $roles [$layer getName]]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $merged $role]} {
        lassign [dict get $merged $role] x0 y0 x1 y1
        set coords [list [expr {min($x0, [lindex $coords 0])}] [expr {min($y0, [lindex $coords 1])}] \
          [expr {max($x1, [lindex $coords 2])}] [expr {max($y1, [lindex $coords 3])}]]
      }
      dict set merged $role $coords
    }
    dict set cache $via [lmap {role coords} $merged {list $role {*}$coords}]
  }
  set shapes {}
  foreach box [dict get $cache $via] {
    lassign $box role x0 y0 x1 y1
    lappend shapes [list $role [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

# a master, special wire or wire box on the access layers
proc eco::box_shapes {box roles cache_var} {
  upvar 1 $cache_var cache
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {$via eq "NULL"} {
      return {}
    }
    return [eco::via_shapes $via {*}[$box getViaXY] $roles cache]
  }
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || ![dict exists $roles [$layer getName]]} {
    return {}
  }
  return [list [list [dict get $roles [$layer getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Signal pins and obstructions of a master on the access layers, as
# {PIN ROLE X0 Y0 X1 Y1} with PIN "-" for an obstruction
proc eco::master_shapes {master roles cache_var} {
  upvar 1 $cache_var cache
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach shape [eco::box_shapes $box $roles cache] {
          lappend shapes [list [$mterm getName] {*}$shape]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    foreach shape [eco::box_shapes $box $roles cache] {
      lappend shapes [list - {*}$shape]
    }
  }
  return $shapes
}

# Segments, vias and patches of a routed wire on the access layers. The
# path iterator leaves out patch rectangles, which the Tcl decoder cannot
# return either, so their offsets are read from the raw codes and placed
# at the decoder's point and layer.
proc eco::wire_shapes {wire roles cache_var {codes {}}} {
  upvar 1 $cache_var cache
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via ne "NULL"} {
          lappend shapes {*}[eco::via_shapes $via {*}[$shape getViaXY] $roles cache]
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [dict exists $roles [$layer getName]]} {
        lappend shapes [list [dict get $roles [$layer getName]] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $iterator -delete
  $path -delete
  $path_shape -delete

  # patches
  if {![llength $codes]} {
    set codes [eco::wire_codes $wire]
  }
  set offsets {}
  for {set i 0} {$i < [llength $codes]} {incr i 2} {
    if {([lindex $codes $i] & 0x1f) == 14} {
      lappend offsets [lmap k {1 3 5 7} {lindex $codes [expr {$i + $k}]}]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    while {[set op [$decoder next]] != 12} {
      switch -- $op {
        4 { set point [$decoder getPoint] }
        5 { set point [lrange [$decoder getPoint_ext] 0 1] }
        8 {
          set offsets [lassign $offsets offset]
          set layer [$decoder getLayer]
          if {$layer ne "NULL" && [dict exists $roles [$layer getName]]} {
            lassign $point x y
            lassign $offset x0 y0 x1 y1
            lappend shapes [list [dict get $roles [$layer getName]] [expr {$x + $x0}] [expr {$y + $y0}] \
              [expr {$x + $x1}] [expr {$y + $y1}]]
          }
        }
      }
    }
    $decoder -delete
  }
  return $shapes
}

proc eco::special_shapes {net roles cache_var} {
  upvar 1 $cache_var cache
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes {*}[eco::box_shapes $sbox $roles cache]
    }
  }
  return $shapes
}

proc eco_export {args} {
  set command eco_export
  eco::require_config $command
  set block [eco::block $command]
  eco::require_liberty $command
  if {[llength $args] < 1 || [llength $args] % 2 == 0} {
    eco::fail $command "usage: eco_export DIR ?-round N? ?-start_area A? ?-spent_area A? ?-set {KEY VALUE ...}?"
  }
  set dir [lindex $args 0]
  set round 1
  set start_area ""
  set spent_area 0
  set extra {}
  foreach {key value} [lrange $args 1 end] {
    switch -- $key {
      -round { set round $value }
      -start_area { set start_area $value }
      -spent_area { set spent_area $value }
      -set { set extra $value }
      default { eco::fail $command "unknown option $key" }
    }
  }
  if {![string is integer -strict $round] || $round < 1} {
    eco::fail $command "-round must be a positive integer"
  }
  set area [eco::cell_area $block]
  if {$start_area eq ""} {
    set start_area $area
  }
  foreach value [list $start_area $spent_area] {
    if {![eco::is_number $value]} {
      eco::fail $command "area $value is not a number"
    }
  }

  set path [file join $dir design.txt]
  eco::write_file $path out {
    eco::write_design $out $block $round $start_area $spent_area $extra
  }
  return $path
}

proc eco::write_design {out block round start_area spent_area extra} {
  variable engine_keys
  set dbu [$block getDbUnitsPerMicron]
  puts $out "eco-design 1"
  puts $out "design [$block getName]"
  puts $out "digest [eco::design_digest $block]"
  puts $out "dbu $dbu"
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set core [$block getCoreArea]
  puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $out [format "start_area %.4f" $start_area]
  puts $out [format "spent_area %.4f" $spent_area]
  puts $out "round $round"

  # settings
  foreach key $engine_keys {
    set value [eco::setting $key]
    if {$key in {buffers delay_cells inverters}} {
      set value [eco::expand_masters $value]
      if {[llength $value] == 0} {
        eco::fail eco_export "no master of the database matches the kit's $key"
      }
    }
    puts $out "set $key [join $value " "]"
  }
  foreach {key value} $extra {
    puts $out "set $key [join $value " "]"
  }

  # library and floorplan
  foreach master [eco::all_masters] {
    puts $out "master [$master getName] [eco::master_class $master] [$master getWidth] [$master getHeight]"
  }
  set sites {}
  foreach row [$block getRows] {
    set site [$row getSite]
    dict set sites [$site getName] "[$site getWidth] [$site getHeight]"
    puts $out "row [$row getName] [$site getName] [join [$row getOrigin]] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
  }
  dict for {name size} $sites {
    puts $out "site $name $size"
  }

  # pin access geometry
  set access [eco::access_layers eco_export]
  set roles [eco::access_roles $access]
  eco::access_header $out $access [eco::access_via $access eco_export]
  set vias {}
  foreach master [eco::all_masters] {
    if {[eco::master_class $master] ne "core"} {
      continue
    }
    foreach shape [eco::master_shapes $master $roles vias] {
      puts $out "master_shape [$master getName] [join $shape]"
    }
  }

  # instances and connectivity
  set clock [eco::clock_nets $block]
  set dont_touch_nets {}
  set net_lines {}
  set conn_lines {}
  foreach net [$block getNets] {
    set name [$net getName]
    set flags {}
    if {[eco::is_supply $net]} {
      set kind [string tolower [$net getSigType]]
    } elseif {[dict exists $clock $name]} {
      set kind clock
    } else {
      set kind signal
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[eco::master_class [[$iterm getInst] getMaster]] eq "block"} {
        set macro 1
        break
      }
    }
    if {$kind ne "signal" || $macro || [$net isDoNotTouch]} {
      lappend flags dont_touch
      dict set dont_touch_nets $name 1
    }
    if {$macro} {
      lappend flags macro_pin
    }
    if {[$net isDoNotTouch]} {
      lappend flags marked
    }
    lappend net_lines "net $name $kind [expr {[llength $flags] ? [join $flags ,] : "-"}]"
    if {$kind in {power ground}} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend conn_lines "conn $name [eco::iterm_name $iterm]"
    }
    foreach bterm [$net getBTerms] {
      lappend conn_lines "conn $name /[$bterm getName]"
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set flags {}
    set touch [$inst isDoNotTouch]
    set signal_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $dont_touch_nets [$net getName]]} {
        set touch 1
      }
    }
    if {$touch} {
      lappend flags dont_touch
    }
    if {[eco::master_class $master] in {tap filler decap tie} || $signal_pins == 0} {
      lappend flags physical
    }
    puts $out "inst [$inst getName] [$master getName] [join [$inst getLocation]] [$inst getOrient] [eco::placement_status $inst] [expr {[llength $flags] ? [join $flags ,] : "-"}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set direction [string tolower [$bterm getIoType]]
    puts $out "port [$bterm getName] $direction [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    set at [eco::port_point $bterm]
    if {[llength $at]} {
      puts $out "port_at [$bterm getName] [join $at]"
    }
  }
  puts $out [join $net_lines "\n"]
  if {[llength $conn_lines]} {
    puts $out [join $conn_lines "\n"]
  }

  foreach box [eco::blocked_boxes $block] {
    puts $out "blockage [join $box]"
  }

  # routing map
  set layers [eco::routing_layers]
  foreach layer $layers {
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
    puts $out "layer [$layer getName] [$layer getRoutingLevel] $direction [$layer getPitch]"
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    eco::fail eco_export "the database has no global-routing grid; run global_route first"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  puts $out "gcell_x [join $xs] [$die xMax]"
  puts $out "gcell_y [join $ys] [$die yMax]"
  set nx [llength $xs]
  set ny [llength $ys]
  foreach layer $layers {
    set name [$layer getName]
    set lines {}
    set used 0
    for {set ix 0} {$ix < $nx} {incr ix} {
      for {set iy 0} {$iy < $ny} {incr iy} {
        set capacity [expr {int([$grid getCapacity $layer $ix $iy])}]
        set usage [expr {int([$grid getUsage $layer $ix $iy])}]
        if {$capacity || $usage} {
          set used 1
        }
        lappend lines "gcell $name $ix $iy $capacity $usage"
      }
    }
    if {$used} {
      puts $out [join $lines "\n"]
    }
  }

  # dont-touch wires on the access layers
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $dont_touch_nets $name]} {
      continue
    }
    set shapes [eco::special_shapes $net $roles vias]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend shapes {*}[eco::wire_shapes $wire $roles vias]
    }
    foreach shape $shapes {
      puts $out "kept_shape $name [join $shape]"
    }
  }
  puts $out "end"
}
