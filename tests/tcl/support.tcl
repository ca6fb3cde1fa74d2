set test_repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set test_cases [file join $test_repo tests cases tcl]
set test_passed 0
set test_failed 0
source [file join $test_repo tcl eco eco.tcl]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS: $message"
    incr ::test_passed
  } else {
    puts "FAIL: $message"
    incr ::test_failed
  }
}

# failure with a matching message
proc expect_error {script pattern message} {
  if {![catch {uplevel 1 $script} result]} {
    puts "FAIL: $message (no error)"
    incr ::test_failed
  } elseif {![string match $pattern $result]} {
    puts "FAIL: $message (message '$result')"
    incr ::test_failed
  } else {
    puts "PASS: $message"
    incr ::test_passed
  }
  return $result
}

proc eco_test_finish {} {
  puts "$::test_passed passed, $::test_failed failed"
  exit [expr {$::test_failed > 0 || $::test_passed == 0}]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Field counts of each record of the export files; a negative count is a
# least count.
set test_design_records {
  design 2 digest 2 dbu 2 die 5 core 5 start_area 2 spent_area 2 round 2
  set -3 master 5 row 8 site 4 inst 8 port 4 port_at 4 net 4 conn 3 blockage 6
  layer 5 gcell_x -3 gcell_y -3 gcell 6 access_layer 4 access_via 6 master_shape 8
  kept_shape 7 refused -3 end 1
}
set test_timing_records {
  design 2 digest 2 mode 2 corner 2 role 2 liberty 2 spef 2 clock 3
  pin 10 limit 7 endpoint 3 launch -3 end 1
}

# record errors of an export file
proc format_errors {path title records} {
  set errors {}
  set lines [split [string trimright [read_text $path] "\n"] "\n"]
  if {[lindex $lines 0] ne $title} {
    lappend errors "first line is not '$title'"
  }
  if {[lindex $lines end] ne "end"} {
    lappend errors "last line is not 'end'"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {![dict exists $records $key]} {
      lappend errors "line $number: unknown record '$key'"
      continue
    }
    set count [dict get $records $key]
    if {($count > 0 && [llength $fields] != $count) || ($count < 0 && [llength $fields] < -$count)} {
      lappend errors "line $number: $key has [llength $fields] fields"
    }
    if {$key in {pin limit}} {
      foreach value [lrange $fields 2 end] {
        if {$value ni {inf -inf} && ![string is double -strict $value]} {
          lappend errors "line $number: value '$value' is not a number"
        }
      }
    }
  }
  return $errors
}

# Pin access geometry. The three layers are the pin layer (lowest routing
# layer), the cut layer above it and the routing layer above that, as in the
# access check.
proc access_layers {} {
  set layers [[[ord::get_db] getTech] getLayers]
  set pin ""
  set cut ""
  set route ""
  foreach layer $layers {
    if {$pin eq "" && [$layer getRoutingLevel] == 1} {
      set pin $layer
    } elseif {$pin ne "" && $cut eq "" && [$layer getType] eq "CUT"} {
      set cut $layer
    } elseif {$cut ne "" && [$layer getRoutingLevel] == 2} {
      set route $layer
      break
    }
  }
  if {$route eq ""} {
    error "no pin, cut and route layers in the technology"
  }
  return [list $pin $cut $route]
}

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes of every wire, via and special wire on the access layers but the
# rails, as
# {NET X0 Y0 X1 Y1}. A via's whole box counts on each of its layers, which
# is more than it takes but enough to find a clear place.
proc access_shapes {block} {
  set names [lmap layer [access_layers] {$layer getName}]
  # Rails run along the row edges over every cell, so they are left out.
  set rail_length [expr {[[$block getCoreArea] dx] / 2}]
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          if {[llength [lmap layer $layers {expr {$layer in $names ? 1 : [continue]}}]]} {
            lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getDX] > $rail_length} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[llength [lmap layer $layers {expr {$layer in $names ? 1 : [continue]}}]]} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# The lowest and leftmost place for MASTER where its box covers fillers
# alone and no shape of SHAPES, and where no shape comes within MARGIN of
# the box that a wire over PIN on the route layer takes, as {X Y ORIENT}
proc clear_spot {block master pin margin shapes} {
  lassign [access_layers] pin_layer - route_layer
  set half [expr {[$route_layer getWidth] / 2 + $margin}]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set cells {}
  foreach inst [$block getInsts] {
    if {![eco::is_fill $inst]} {
      set box [$inst getBBox]
      lappend cells [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [lsort -command compare_rows [$block getRows]] {
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_end [expr {min($row_x + [$row getSiteCount] * $step, [$core xMax])}]
    set band [list $row_x [expr {$row_y - $height}] $row_end [expr {$row_y + 2 * $height}]]
    set near [lmap entry [concat $cells $shapes] {
      expr {[box_overlaps [lrange $entry 1 4] $band] ? [lrange $entry 1 4] : [continue]}
    }]
    for {set x $row_x} {$x + $width <= $row_end} {incr x $step} {
      set cell [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
      lassign [pin_box $master $pin $pin_layer $x $row_y $orient] x0 y0 x1 y1
      set cover [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
      set clear 1
      foreach box $near {
        if {[box_overlaps $box $cell] || [box_overlaps $box $cover]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $row_y $orient]
      }
    }
  }
  error "no clear place for [$master getName] with a margin of $margin around pin $pin"
}

proc compare_rows {a b} {
  set ya [lindex [$a getOrigin] 1]
  set yb [lindex [$b getOrigin] 1]
  if {$ya != $yb} {
    return [expr {$ya < $yb ? -1 : 1}]
  }
  return [expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}]
}

# bounding box of a pin's shapes on LAYER for the master placed at X Y
proc pin_box {master pin layer x y orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "[$master getName] has no shape of pin $pin on [$layer getName]"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

# Adds to the wire of NET a floating piece that covers BOX on LAYER, made
# of side by side wires in the layer's direction. The piece reaches half a
# wire width past the box on every side.
proc plant_cover {net layer box} {
  lassign $box x0 y0 x1 y1
  set width [$layer getWidth]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set x $x0} {1} {incr x $width} {
      set x [expr {min($x, $x1)}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y0
      $encoder addPoint $x $y1
      if {$x >= $x1} {
        break
      }
    }
  } else {
    for {set y $y0} {1} {incr y $width} {
      set y [expr {min($y, $y1)}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y
      $encoder addPoint $x1 $y
      if {$y >= $y1} {
        break
      }
    }
  }
  $encoder end
  set half [expr {$width / 2}]
  return [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
}

# shapes of NET on LAYER that overlap BOX
proc net_shapes_in {net layer box} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[box_overlaps $shape_box $box]} {
          lappend found $shape_box
        }
      }
    }
  }
  return $found
}

# a change list header for the database in memory
proc changes_header {round} {
  set block [ord::get_db_block]
  return "eco-changes 1\ndesign [$block getName]\ndigest [eco_digest]\nround $round\n"
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Markers of a check_drc or detailed route report, as {TYPE NETS BOX}
# with the box in DBU
proc drc_markers {path} {
  set markers {}
  if {![file exists $path]} {
    return {}
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list [string trim $type] {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources] && [llength $markers]} {
      set nets [lmap source [fields $sources] {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
      lset markers end 1 $nets
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $line -> x0 y0 x1 y1] && [llength $markers]} {
      lset markers end 2 [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  return $markers
}

# markers that name one of NETS or touch BOX
proc markers_at {markers nets box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach marker $markers {
    lassign $marker type names marker_box
    lassign $marker_box mx0 my0 mx1 my1
    set named [llength [lmap name $names {expr {$name in $nets ? 1 : [continue]}}]]
    if {$named || ([llength $marker_box] == 4 && $mx0 <= $x1 && $x0 <= $mx1 && $my0 <= $y1 && $y0 <= $my1)} {
      lappend found $marker
    }
  }
  return $found
}

# record lines of a file that start with KEY, as field lists, none when the
# file is missing
proc records {path key} {
  set found {}
  if {![file exists $path]} {
    return {}
  }
  foreach line [split [read_text $path] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $key} {
      lappend found $fields
    }
  }
  return $found
}

# Fields of a line. Names may hold backslashes, which list parsing would
# take away.
proc fields {line} {
  return [regexp -all -inline {\S+} $line]
}

# a clock net with a wire and no port, the first by name
proc clock_net {block} {
  foreach name [lsort [dict keys [eco::clock_nets $block]]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0} {
      return $net
    }
  }
  error "no clock net has a wire"
}
