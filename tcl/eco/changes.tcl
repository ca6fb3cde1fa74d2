namespace eval eco {
  # working copy of netlist and site map for the check of a change list
  variable box
  variable bins
  variable cell
  variable conn
  variable new_nets
  variable fill_box
  variable fill_bins
  variable obstacles
  variable rows
  variable bin_width
  variable removed_cells
  variable removed_nets
}

proc eco::parse_changes {path command} {
  set lines [eco::read_lines $path $command]
  set header {}
  set edits {}
  set group 0
  set group_done 1
  set count ""
  set number 0
  set first 1
  foreach line $lines {
    incr number
    set where "$path:$number"
    set fields [eco::fields $line]
    if {$first} {
      if {$fields ne {eco-changes 1}} {
        eco::fail $command "$where: first line must be 'eco-changes 1'"
      }
      set first 0
      continue
    }
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {$count ne ""} {
      eco::fail $command "$where: line after 'end'"
    }
    set key [lindex $fields 0]
    switch -regexp -- $key {
      {^(design|digest|round)$} {
        if {[llength $fields] != 2} {
          eco::fail $command "$where: $key takes one field"
        }
        if {[llength $edits]} {
          eco::fail $command "$where: $key after the first edit"
        }
        dict set header $key [lindex $fields 1]
      }
      {^end$} {
        if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} {
          eco::fail $command "$where: end takes the edit count"
        }
        set count [lindex $fields 1]
        if {$count != $group} {
          eco::fail $command "$where: end gives $count edits, the list has $group"
        }
        if {!$group_done} {
          eco::fail $command "$where: edit e$group has moves but no edit line"
        }
      }
      {^e[0-9]+$} {
        foreach required {design digest round} {
          if {![dict exists $header $required]} {
            eco::fail $command "$where: header has no $required line"
          }
        }
        set id [string range $key 1 end]
        set kind [lindex $fields 1]
        set expected_id [expr {$group_done ? $group + 1 : $group}]
        if {$id != $expected_id} {
          eco::fail $command "$where: edit $key out of order (expected e$expected_id)"
        }
        if {$group_done} {
          set group $id
          set group_done 0
        }
        set expected [dict create size 4 move 6 swap_pins 5 buffer 10 delay 10 unbuffer 3]
        if {![dict exists $expected $kind]} {
          eco::fail $command "$where: unknown edit '$kind'"
        }
        set size [dict get $expected $kind]
        if {($kind in {buffer delay} && [llength $fields] < $size) ||
            ($kind ni {buffer delay} && [llength $fields] != $size)} {
          eco::fail $command "$where: $kind has [llength $fields] fields"
        }
        if {$kind ne "move"} {
          set group_done 1
        }
        lappend edits [list $number $id $kind [lrange $fields 2 end]]
      }
      default {
        eco::fail $command "$where: unknown record '$key'"
      }
    }
  }
  if {$first} {
    eco::fail $command "$path is empty"
  }
  if {$count eq ""} {
    eco::fail $command "$path: no 'end' line; the list is incomplete"
  }
  if {![string is integer -strict [dict get $header round]] || [dict get $header round] < 1} {
    eco::fail $command "$path: round must be a positive integer"
  }
  return [dict create path $path header $header edits $edits count $count]
}

proc eco::bin_keys {x0 y0 x1} {
  variable bin_width
  set keys {}
  for {set bin [expr {$x0 / $bin_width}]} {$bin <= ($x1 - 1) / $bin_width} {incr bin} {
    lappend keys "$y0 $bin"
  }
  return $keys
}

proc eco::site_map {block} {
  variable box
  variable bins
  variable cell
  variable conn
  variable new_nets
  variable fill_box
  variable fill_bins
  variable obstacles
  variable rows
  variable bin_width
  variable removed_cells
  variable removed_nets
  array unset box
  array unset bins
  array unset cell
  array unset conn
  array unset fill_box
  array unset fill_bins
  set new_nets {}
  set removed_cells {}
  set removed_nets {}
  set obstacles {}
  set rows {}

  set row_height 0
  set site_width 1
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set step [$row getSpacing]
    set end [expr {$x + $step * [$row getSiteCount]}]
    dict lappend rows $y [list $x $end $step [$row getOrient] [$site getHeight]]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
  }
  set bin_width [expr {max(1, 40 * $site_width)}]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set bbox [$inst getBBox]
    set coords [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    lassign $coords x0 y0 x1 y1
    if {[eco::is_fill $inst]} {
      set fill_box($name) $coords
      foreach key [eco::bin_keys $x0 $y0 $x1] {
        lappend fill_bins($key) $name
      }
      continue
    }
    set box($name) $coords
    if {$y1 - $y0 == $row_height && [eco::master_class [$inst getMaster]] ne "block"} {
      foreach key [eco::bin_keys $x0 $y0 $x1] {
        lappend bins($key) $name
      }
    } else {
      lappend obstacles $name
    }
  }
}

proc eco::drop_box {name} {
  variable box
  variable bins
  variable obstacles
  if {![info exists box($name)]} {
    return
  }
  lassign $box($name) x0 y0 x1
  foreach key [eco::bin_keys $x0 $y0 $x1] {
    if {[info exists bins($key)]} {
      set bins($key) [lsearch -all -inline -exact -not $bins($key) $name]
    }
  }
  set obstacles [lsearch -all -inline -exact -not $obstacles $name]
  unset box($name)
}

proc eco::place_box {name coords} {
  variable box
  variable bins
  if {[info exists box($name)]} {
    lassign $box($name) x0 y0 x1
    foreach key [eco::bin_keys $x0 $y0 $x1] {
      if {[info exists bins($key)]} {
        set bins($key) [lsearch -all -inline -exact -not $bins($key) $name]
      }
    }
  }
  set box($name) $coords
  lassign $coords x0 y0 x1
  foreach key [eco::bin_keys $x0 $y0 $x1] {
    lappend bins($key) $name
  }
}

proc eco::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc eco::overlapping_cell {name} {
  variable box
  variable bins
  variable obstacles
  set coords $box($name)
  lassign $coords x0 y0 x1
  foreach key [eco::bin_keys $x0 $y0 $x1] {
    if {![info exists bins($key)]} {
      continue
    }
    foreach other $bins($key) {
      if {$other ne $name && [eco::overlaps $coords $box($other)]} {
        return $other
      }
    }
  }
  foreach other $obstacles {
    if {$other ne $name && [eco::overlaps $coords $box($other)]} {
      return $other
    }
  }
  return ""
}

proc eco::fills_under {coords} {
  variable fill_box
  variable fill_bins
  lassign $coords x0 y0 x1
  set found {}
  foreach key [eco::bin_keys $x0 $y0 $x1] {
    if {![info exists fill_bins($key)]} {
      continue
    }
    foreach name $fill_bins($key) {
      if {$name ni $found && [eco::overlaps $coords $fill_box($name)]} {
        lappend found $name
      }
    }
  }
  return $found
}

proc eco::signal_terms {master} {
  set inputs {}
  set outputs {}
  set others {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      default { lappend others [$mterm getName] }
    }
  }
  return [list [lsort $inputs] [lsort $outputs] [lsort $others]]
}

# net of a pin in the working copy
proc eco::pin_net {block pin} {
  variable conn
  variable cell
  if {[info exists conn($pin)]} {
    return $conn($pin)
  }
  if {[string index $pin 0] eq "/"} {
    set bterm [$block findBTerm [string range $pin 1 end]]
    if {$bterm eq "NULL"} {
      return -code error "no port [string range $pin 1 end]"
    }
    set net [$bterm getNet]
  } else {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$slash < 1 || ![info exists cell($name)] && [$block findInst $name] eq "NULL"} {
      return -code error "no instance for pin $pin"
    }
    if {[info exists cell($name)] && [dict get $cell($name) new]} {
      return -code error "no connection for pin $pin"
    }
    set inst [$block findInst $name]
    set master [eco::cell_master $block $name]
    if {[$master findMTerm $term] eq "NULL"} {
      return -code error "[$master getName] has no pin $term"
    }
    set iterm [$inst findITerm $term]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc eco::cell_master {block name} {
  variable cell
  if {[info exists cell($name)]} {
    return [dict get $cell($name) master]
  }
  return [[$block findInst $name] getMaster]
}

proc eco::load_cell {block name} {
  variable cell
  if {[info exists cell($name)]} {
    return 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  lassign [$inst getLocation] x y
  set cell($name) [dict create master [$inst getMaster] x $x y $y orient [$inst getOrient] \
    status [$inst getPlacementStatus] marked [$inst isDoNotTouch] new 0 line 0 touched 0]
  return 1
}

proc eco::net_exists {block name} {
  variable new_nets
  return [expr {[dict exists $new_nets $name] || [$block findNet $name] ne "NULL"}]
}

proc eco::cell_box {name} {
  variable cell
  set entry $cell($name)
  set master [dict get $entry master]
  set x [dict get $entry x]
  set y [dict get $entry y]
  if {[dict get $entry orient] in {R90 R270 MXR90 MYR90}} {
    return [list $x $y [expr {$x + [$master getHeight]}] [expr {$y + [$master getWidth]}]]
  }
  return [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

proc eco::check_location {fields where command} {
  lassign $fields x y orient
  if {![eco::is_integer $x] || ![eco::is_integer $y]} {
    eco::fail $command "$where: location $x $y is not in integer DBU"
  }
  if {$orient ni $::eco::orients} {
    eco::fail $command "$where: unknown orientation $orient"
  }
}

proc eco::find_master {name where command} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    eco::fail $command "$where: unknown master $name"
  }
  return $master
}

proc eco::check_unmarked {name where command} {
  variable cell
  if {[dict get $cell($name) marked]} {
    eco::fail $command "$where: instance $name is marked dont_touch"
  }
}

# A removed buffer and its output net may not be named by any later line.
proc eco::check_not_removed {kind fields where command} {
  variable removed_cells
  variable removed_nets
  if {[dict size $removed_cells] == 0} {
    return
  }
  set names [list [lindex $fields 0]]
  set nets {}
  if {$kind in {buffer delay}} {
    foreach load [lrange $fields 7 end] {
      lappend names [string range $load 0 [expr {[string last / $load] - 1}]]
    }
    set nets [lrange $fields 5 6]
  }
  foreach name $names {
    if {[dict exists $removed_cells $name]} {
      eco::fail $command "$where: instance $name is removed by line [dict get $removed_cells $name]"
    }
  }
  foreach net $nets {
    if {[dict exists $removed_nets $net]} {
      eco::fail $command "$where: net $net is removed by line [dict get $removed_nets $net]"
    }
  }
}

# pins of a net in the working copy
proc eco::net_pins {block net} {
  variable conn
  set pins {}
  set db_net [$block findNet $net]
  if {$db_net ne "NULL"} {
    foreach iterm [$db_net getITerms] {
      set pin [eco::iterm_name $iterm]
      if {![info exists conn($pin)]} {
        lappend pins $pin
      }
    }
    foreach bterm [$db_net getBTerms] {
      if {![info exists conn(/[$bterm getName])]} {
        lappend pins /[$bterm getName]
      }
    }
  }
  foreach pin [array names conn] {
    if {$conn($pin) eq $net} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Why a buffer on this net may not be removed, by the dont-touch rule of
# the design part, or "" if it may.
proc eco::untouchable_net {block net pins clock} {
  set db_net [$block findNet $net]
  if {$db_net ne "NULL"} {
    if {[eco::is_supply $db_net]} {
      return "is a supply net"
    }
    if {[dict exists $clock $net]} {
      return "is a clock net"
    }
    if {[$db_net isDoNotTouch]} {
      return "is marked dont_touch"
    }
  }
  foreach pin $pins {
    if {[string index $pin 0] eq "/"} {
      return "has the port [string range $pin 1 end]"
    }
  }
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[eco::master_class [eco::cell_master $block $name]] eq "block"} {
      return "has the macro pin $pin"
    }
  }
  return ""
}

proc eco::check_changes {plan command} {
  variable cell
  variable conn
  variable new_nets
  variable removed_cells
  variable removed_nets
  set block [eco::block $command]
  set path [dict get $plan path]
  set header [dict get $plan header]

  if {[dict get $header design] ne [$block getName]} {
    eco::fail $command "$path: list is for design [dict get $header design], the database holds [$block getName]"
  }
  set digest [eco::design_digest $block]
  if {[dict get $header digest] ne $digest} {
    eco::fail $command "$path: digest [dict get $header digest] does not match the database ($digest); the list was made for another netlist or placement"
  }

  eco::site_map $block
  set touched {}
  set touched_nets {}
  set clock {}
  set clock_traced 0
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    set where "$path:$line"
    eco::check_not_removed $kind $fields $where $command
    switch -- $kind {
      size {
        lassign $fields name master_name
        if {![eco::load_cell $block $name]} {
          eco::fail $command "$where: unknown instance $name"
        }
        eco::check_unmarked $name $where $command
        set master [eco::find_master $master_name $where $command]
        set old [dict get $cell($name) master]
        if {[eco::master_class $old] in {block filler decap} || [eco::master_class $master] ne [eco::master_class $old]} {
          eco::fail $command "$where: $master_name is not of the class of [$old getName]"
        }
        if {[eco::signal_terms $master] ne [eco::signal_terms $old]} {
          eco::fail $command "$where: $master_name does not have the pins of [$old getName]"
        }
        if {[$master getHeight] != [$old getHeight]} {
          eco::fail $command "$where: $master_name is not as tall as [$old getName]"
        }
        dict set cell($name) master $master
        dict set cell($name) line $line
        dict set cell($name) touched 1
        eco::place_box $name [eco::cell_box $name]
        lappend touched $name
      }
      move {
        lassign $fields name x y orient
        if {![eco::load_cell $block $name]} {
          eco::fail $command "$where: unknown instance $name"
        }
        eco::check_unmarked $name $where $command
        eco::check_location [list $x $y $orient] $where $command
        if {[dict get $cell($name) status] in {FIXED LOCKED COVER}} {
          eco::fail $command "$where: instance $name is fixed"
        }
        if {[eco::master_class [dict get $cell($name) master]] in {block filler decap}} {
          eco::fail $command "$where: $name cannot be moved"
        }
        dict set cell($name) x $x
        dict set cell($name) y $y
        dict set cell($name) orient $orient
        dict set cell($name) line $line
        dict set cell($name) touched 1
        eco::place_box $name [eco::cell_box $name]
        lappend touched $name
      }
      buffer - delay {
        lassign $fields name master_name x y orient net new_net
        set loads [lrange $fields 7 end]
        if {[eco::load_cell $block $name]} {
          eco::fail $command "$where: instance $name already exists"
        }
        set master [eco::find_master $master_name $where $command]
        if {[eco::master_class $master] ne "core"} {
          eco::fail $command "$where: $master_name is not a core cell"
        }
        lassign [eco::signal_terms $master] inputs outputs others
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength $others]} {
          eco::fail $command "$where: $master_name is not a buffer (one input, one output)"
        }
        eco::check_buffer_function $master $where $command
        eco::check_location [list $x $y $orient] $where $command
        if {![eco::net_exists $block $net]} {
          eco::fail $command "$where: unknown net $net"
        }
        set db_net [$block findNet $net]
        if {$db_net ne "NULL" && ([eco::is_supply $db_net] || [$db_net isDoNotTouch])} {
          eco::fail $command "$where: net $net is a supply or dont_touch net"
        }
        if {[eco::net_exists $block $new_net]} {
          eco::fail $command "$where: net $new_net already exists"
        }
        if {[llength [lsort -unique $loads]] != [llength $loads]} {
          eco::fail $command "$where: a load is listed twice"
        }
        foreach load $loads {
          if {[catch {eco::pin_net $block $load} on]} {
            eco::fail $command "$where: load $load: $on"
          }
          if {$on ne $net} {
            eco::fail $command "$where: load $load is not on net $net"
          }
          if {[eco::is_driver $block $load]} {
            eco::fail $command "$where: $load drives net $net and cannot be a load"
          }
        }
        set cell($name) [dict create master $master x $x y $y orient $orient status PLACED \
          marked 0 new 1 line $line touched 1]
        set conn($name/[lindex $inputs 0]) $net
        set conn($name/[lindex $outputs 0]) $new_net
        foreach load $loads {
          set conn($load) $new_net
        }
        dict set new_nets $new_net 1
        eco::place_box $name [eco::cell_box $name]
        lappend touched $name
        lappend touched_nets $net $new_net
      }
      swap_pins {
        lassign $fields name first second
        if {![eco::load_cell $block $name]} {
          eco::fail $command "$where: unknown instance $name"
        }
        eco::check_unmarked $name $where $command
        set master [dict get $cell($name) master]
        lassign [eco::signal_terms $master] inputs
        foreach pin [list $first $second] {
          if {$pin ni $inputs} {
            eco::fail $command "$where: $pin is not an input of [$master getName]"
          }
        }
        if {$first eq $second} {
          eco::fail $command "$where: swap_pins names $first twice"
        }
        eco::check_symmetric $master $first $second $where $command
        set first_net [eco::pin_net $block $name/$first]
        set second_net [eco::pin_net $block $name/$second]
        set conn($name/$first) $second_net
        set conn($name/$second) $first_net
        lappend touched_nets $first_net $second_net
      }
      unbuffer {
        set name [lindex $fields 0]
        if {![eco::load_cell $block $name]} {
          eco::fail $command "$where: unknown instance $name"
        }
        eco::check_unmarked $name $where $command
        if {[dict get $cell($name) status] in {FIXED LOCKED COVER}} {
          eco::fail $command "$where: instance $name is fixed"
        }
        set master [dict get $cell($name) master]
        lassign [eco::signal_terms $master] inputs outputs others
        if {[eco::master_class $master] ne "core" || [llength $inputs] != 1 || [llength $outputs] != 1 || [llength $others]} {
          eco::fail $command "$where: $name ([$master getName]) is not a buffer (one input, one output)"
        }
        set function [lindex [dict values [eco::output_functions $master $where $command]] 0]
        if {[eco::truth_table $function $inputs] ne {0 1}} {
          eco::fail $command "$where: $name ([$master getName]) is not a buffer"
        }
        set input_pin $name/[lindex $inputs 0]
        set output_pin $name/[lindex $outputs 0]
        set input_net [eco::pin_net $block $input_pin]
        set output_net [eco::pin_net $block $output_pin]
        foreach pin [list $input_pin $output_pin] net [list $input_net $output_net] {
          if {$net eq ""} {
            eco::fail $command "$where: $pin is not connected"
          }
        }
        if {$input_net eq $output_net} {
          eco::fail $command "$where: input and output of $name are both on net $input_net"
        }

        # clock trace once, and only for a list that removes buffers
        if {!$clock_traced} {
          set clock [eco::clock_nets $block]
          set clock_traced 1
        }
        set input_pins [eco::net_pins $block $input_net]
        set output_pins [eco::net_pins $block $output_net]
        foreach net [list $input_net $output_net] pins [list $input_pins $output_pins] {
          set reason [eco::untouchable_net $block $net $pins $clock]
          if {$reason ne ""} {
            eco::fail $command "$where: net $net of $name $reason"
          }
        }
        set loads {}
        foreach pin $output_pins {
          if {$pin eq $output_pin} {
            continue
          }
          if {[eco::is_driver $block $pin]} {
            eco::fail $command "$where: $pin drives net $output_net as well as $name"
          }
          lappend loads $pin
        }
        if {[llength $loads] == 0} {
          eco::fail $command "$where: net $output_net has no load"
        }

        foreach load $loads {
          set conn($load) $input_net
        }
        set conn($input_pin) ""
        set conn($output_pin) ""
        dict set removed_cells $name $line
        dict set removed_nets $output_net $line
        if {[dict exists $new_nets $output_net]} {
          dict unset new_nets $output_net
        }
        eco::drop_box $name
        set touched [lsearch -all -inline -exact -not $touched $name]
        lappend touched_nets $input_net
      }
    }
  }

  # legality of every moved, resized or new cell in the end state
  set blocked [eco::blocked_boxes $block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  # Later lines are checked first, so an overlap names the line that
  # landed on sites already taken.
  set landing {}
  set order [lmap name [lsort -unique $touched] {list [dict get $cell($name) line] $name}]
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set name [lindex $entry 1]
    set where "$path:[lindex $entry 0]"
    set coords [eco::cell_box $name]
    lappend landing $coords
    eco::check_site $name $coords $core_box $where $command
    set other [eco::overlapping_cell $name]
    if {$other ne ""} {
      eco::fail $command "$where: $name at [lrange $coords 0 1] overlaps $other"
    }
    foreach blockage $blocked {
      if {[lindex $blockage 4] ne "soft" && [eco::overlaps $coords [lrange $blockage 0 3]]} {
        eco::fail $command "$where: $name at [lrange $coords 0 1] lies on a [lindex $blockage 4] blockage"
      }
    }
  }

  # Nets to reroute: every signal net of a moved or resized cell as well,
  # but for a dont-touch net, which is the clock net of a resized register.
  # The engine resizes such a register only where the new clock pin covers
  # the clock wire's via, so that wire is kept as it is.
  set keep {}
  foreach name [lsort -unique $touched] {
    if {[dict get $cell($name) new]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [eco::is_supply $net]} {
        continue
      }
      if {![dict size $keep]} {
        eco::require_liberty $command
        set keep [dict merge {- 1} [eco::dont_touch_nets $block]]
      }
      if {![dict exists $keep [$net getName]]} {
        lappend touched_nets [$net getName]
      }
    }
  }
  set touched_nets [lsort -unique [lsearch -all -inline -not -exact $touched_nets ""]]
  foreach net [dict keys $removed_nets] {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  }
  dict set plan landing $landing
  dict set plan touched_nets $touched_nets
  dict set plan digest $digest
  return $plan
}

proc eco::is_driver {block pin} {
  if {[string index $pin 0] eq "/"} {
    set bterm [$block findBTerm [string range $pin 1 end]]
    return [expr {[$bterm getIoType] eq "INPUT"}]
  }
  set slash [string last / $pin]
  set master [eco::cell_master $block [string range $pin 0 [expr {$slash - 1}]]]
  set mterm [$master findMTerm [string range $pin [expr {$slash + 1}] end]]
  return [expr {[$mterm getIoType] ne "INPUT"}]
}

proc eco::check_site {name coords core where command} {
  variable rows
  variable cell
  lassign $coords x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    eco::fail $command "$where: $name at $x0 $y0 is outside the core"
  }
  if {![dict exists $rows $y0]} {
    eco::fail $command "$where: $name at $x0 $y0 is not on a row"
  }
  set orient [dict get $cell($name) orient]
  foreach row [dict get $rows $y0] {
    lassign $row rx0 rx1 step row_orient height
    if {$x0 < $rx0 || $x1 > $rx1} {
      continue
    }
    if {($x0 - $rx0) % $step} {
      eco::fail $command "$where: $name at $x0 $y0 is off the site grid"
    }
    if {$y1 - $y0 != $height} {
      eco::fail $command "$where: $name is not one row tall"
    }
    set allowed [expr {$row_orient eq "R0" ? {R0 MY} : $row_orient eq "MX" ? {MX R180} : [list $row_orient]}]
    if {$orient ni $allowed} {
      eco::fail $command "$where: $name has orientation $orient on a $row_orient row"
    }
    return
  }
  eco::fail $command "$where: $name at $x0 $y0 does not fit in a row"
}

# output functions as Tcl expressions over v(PIN)
proc eco::lib_cell {master} {
  return [lindex [get_lib_cells -quiet "*/[$master getName]"] 0]
}

proc eco::output_functions {master where command} {
  set cell [eco::lib_cell $master]
  if {$cell eq ""} {
    eco::fail $command "$where: no Liberty cell for [$master getName]; load the Liberty files first"
  }
  set functions {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set function [sta::LibertyPort_function $port]
    if {$function eq ""} {
      eco::fail $command "$where: output [get_name $port] of [$master getName] has no function"
    }
    dict set functions [get_name $port] [eco::function_expr $function]
  }
  return $functions
}

proc eco::function_expr {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]} $text]
  set position 0
  set result [eco::parse_or $tokens position]
  if {$position != [llength $tokens]} {
    return -code error "cannot parse function '$text'"
  }
  return $result
}

proc eco::parse_or {tokens position_var} {
  upvar 1 $position_var position
  set left [eco::parse_xor $tokens position]
  while {[lindex $tokens $position] in {+ |}} {
    incr position
    set left "($left || [eco::parse_xor $tokens position])"
  }
  return $left
}

proc eco::parse_xor {tokens position_var} {
  upvar 1 $position_var position
  set left [eco::parse_and $tokens position]
  while {[lindex $tokens $position] eq "^"} {
    incr position
    set left "($left ^ [eco::parse_and $tokens position])"
  }
  return $left
}

proc eco::parse_and {tokens position_var} {
  upvar 1 $position_var position
  set left [eco::parse_unary $tokens position]
  while {1} {
    set token [lindex $tokens $position]
    if {$token in {* &}} {
      incr position
    } elseif {$token eq "" || $token in {+ | ^ )}} {
      break
    }
    set left "($left && [eco::parse_unary $tokens position])"
  }
  return $left
}

proc eco::parse_unary {tokens position_var} {
  upvar 1 $position_var position
  set token [lindex $tokens $position]
  if {$token eq "!"} {
    incr position
    return "(!([eco::parse_unary $tokens position]))"
  }
  incr position
  if {$token eq "("} {
    set inner [eco::parse_or $tokens position]
    if {[lindex $tokens $position] ne ")"} {
      return -code error "unbalanced parenthesis"
    }
    incr position
  } elseif {$token in {0 1}} {
    set inner $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set inner "\$v($token)"
  } else {
    return -code error "unexpected '$token'"
  }
  while {[lindex $tokens $position] eq "'"} {
    incr position
    set inner "(!($inner))"
  }
  return $inner
}

proc eco::truth_table {expression inputs} {
  set table {}
  set count [llength $inputs]
  for {set word 0} {$word < (1 << $count)} {incr word} {
    array unset v
    for {set bit 0} {$bit < $count} {incr bit} {
      set v([lindex $inputs $bit]) [expr {($word >> $bit) & 1}]
    }
    lappend table [expr $expression]
  }
  return $table
}

proc eco::check_symmetric {master first second where command} {
  lassign [eco::signal_terms $master] inputs
  set functions [eco::output_functions $master $where $command]
  set swapped [lmap pin $inputs {expr {$pin eq $first ? $second : $pin eq $second ? $first : $pin}}]
  dict for {output expression} $functions {
    if {[eco::truth_table $expression $inputs] ne [eco::truth_table $expression $swapped]} {
      eco::fail $command "$where: $first and $second of [$master getName] are not symmetric"
    }
  }
}

proc eco::check_buffer_function {master where command} {
  lassign [eco::signal_terms $master] inputs
  set functions [eco::output_functions $master $where $command]
  set expression [lindex [dict values $functions] 0]
  if {[eco::truth_table $expression $inputs] ne {0 1}} {
    eco::fail $command "$where: [$master getName] is not a buffer"
  }
}

# Netlist and placement of an export's design part, enough to follow a
# change list through it.
proc eco::read_netlist {path command} {
  set masters {}
  set cells {}
  set net_of {}
  set pins_of {}
  set pins_on {}
  foreach line [eco::read_lines $path $command] {
    switch -glob -- $line {
      "master *" {
        lassign [eco::fields $line] - name - width height
        dict set masters $name [list $width $height]
      }
      "inst *" {
        lassign [eco::fields $line] - name master x y orient
        dict set cells $name [list $master $x $y $orient]
      }
      "conn *" {
        lassign [eco::fields $line] - net pin
        dict set net_of $pin $net
        dict lappend pins_on $net $pin
        if {[string index $pin 0] ne "/"} {
          dict lappend pins_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
        }
      }
    }
  }
  return [dict create masters $masters cells $cells net_of $net_of pins_of $pins_of pins_on $pins_on]
}

# Output pins of a master, from the database in memory.
proc eco::master_outputs {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return -code error "unknown master $name"
  }
  return [lindex [eco::signal_terms $master] 1]
}

proc eco::netlist_box {netlist name} {
  lassign [dict get $netlist cells $name] master x y orient
  if {![dict exists $netlist masters $master]} {
    return -code error "the design part has no master $master"
  }
  lassign [dict get $netlist masters $master] width height
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Nets on the pins of a cell at this point of the list. A new cell has no
# pin names in the design part, so its two nets are kept apart.
proc eco::netlist_cell_nets {netlist new_cells name} {
  if {[dict exists $new_cells $name]} {
    return [dict values [dict get $new_cells $name]]
  }
  set nets {}
  foreach pin [eco::dict_value [dict get $netlist pins_of] $name {}] {
    set net [eco::dict_value [dict get $netlist net_of] $pin ""]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc eco::netlist_move_pin {netlist_var pin net} {
  upvar 1 $netlist_var netlist
  set old [eco::dict_value [dict get $netlist net_of] $pin ""]
  if {$old ne ""} {
    dict set netlist pins_on $old [lsearch -all -inline -exact -not [dict get $netlist pins_on $old] $pin]
  }
  if {$net eq ""} {
    dict unset netlist net_of $pin
    return
  }
  dict set netlist net_of $pin $net
  dict set netlist pins_on $net [concat [eco::dict_value [dict get $netlist pins_on] $net {}] [list $pin]]
}

# What each edit of a list does, taken in list order from the netlist and
# placement that the list was made against: the cells it edits (adds,
# resizes, moves, swaps pins on or removes), the cells and nets it creates,
# the names and pins it refers to, the pins whose net it changes, the nets
# of those pins and of the cells it places, and the boxes it vacates and
# lands on.
proc eco::edit_effects {plan netlist} {
  set effects {}
  set new_cells {}
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    if {![dict exists $effects $id]} {
      dict set effects $id [dict create edited {} created_cells {} created_nets {} \
        named_cells {} named_nets {} named_pins {} changed_pins {} nets {} vacated {} landing {}]
    }
    set effect [dict get $effects $id]
    set name [lindex $fields 0]
    dict lappend effect edited $name
    dict lappend effect named_cells $name
    switch -- $kind {
      move - size {
        if {![dict exists $netlist cells $name]} {
          return -code error "line $line: $name is not in the design part"
        }
        dict lappend effect vacated [eco::netlist_box $netlist $name]
        if {$kind eq "move"} {
          lassign $fields - x y orient
          dict set netlist cells $name [lreplace [dict get $netlist cells $name] 1 3 $x $y $orient]
        } else {
          dict set netlist cells $name [lreplace [dict get $netlist cells $name] 0 0 [lindex $fields 1]]
        }
        dict lappend effect landing [eco::netlist_box $netlist $name]
        dict lappend effect nets {*}[eco::netlist_cell_nets $netlist $new_cells $name]
      }
      buffer - delay {
        lassign $fields - master x y orient net new_net
        set loads [lrange $fields 7 end]
        dict set netlist cells $name [list $master $x $y $orient]
        dict lappend effect landing [eco::netlist_box $netlist $name]
        dict lappend effect created_cells $name
        dict lappend effect created_nets $new_net
        dict lappend effect named_nets $net $new_net
        dict lappend effect named_pins {*}$loads
        foreach load $loads {
          if {[string index $load 0] ne "/"} {
            dict lappend effect named_cells [string range $load 0 [expr {[string last / $load] - 1}]]
          }
        }
        if {[lsearch -glob $loads /*] < 0} {
          set moved $loads
          dict set new_cells $name [dict create in $net out $new_net]
        } else {
          # a port keeps its net, so everything else on it moves
          set moved {}
          foreach pin [eco::dict_value [dict get $netlist pins_on] $net {}] {
            if {$pin ni $loads} {
              lappend moved $pin
            }
          }
          dict for {cell ends} $new_cells {
            dict for {end on} $ends {
              if {$on eq $net} {
                dict set new_cells $cell $end $new_net
              }
            }
          }
          dict set new_cells $name [dict create in $new_net out $net]
        }
        foreach pin $moved {
          eco::netlist_move_pin netlist $pin $new_net
        }
        dict lappend effect changed_pins {*}$moved
        dict lappend effect nets $net $new_net
      }
      swap_pins {
        lassign $fields - first second
        set pins [list $name/$first $name/$second]
        lassign [lmap pin $pins {eco::dict_value [dict get $netlist net_of] $pin ""}] first_net second_net
        eco::netlist_move_pin netlist $name/$first $second_net
        eco::netlist_move_pin netlist $name/$second $first_net
        dict lappend effect named_pins {*}$pins
        dict lappend effect changed_pins {*}$pins
        dict lappend effect nets {*}[lsearch -all -inline -not -exact [list $first_net $second_net] ""]
      }
      unbuffer {
        if {[dict exists $new_cells $name]} {
          set input [dict get $new_cells $name in]
          set output [dict get $new_cells $name out]
          set own {}
        } else {
          if {![dict exists $netlist cells $name]} {
            return -code error "line $line: $name is not in the design part"
          }
          set outputs [eco::master_outputs [lindex [dict get $netlist cells $name] 0]]
          set own [eco::dict_value [dict get $netlist pins_of] $name {}]
          set input ""
          set output ""
          foreach pin $own {
            set net [eco::dict_value [dict get $netlist net_of] $pin ""]
            if {[string range $pin [expr {[string last / $pin] + 1}] end] in $outputs} {
              set output $net
            } else {
              set input $net
            }
          }
        }
        dict lappend effect vacated [eco::netlist_box $netlist $name]
        set moved [eco::dict_value [dict get $netlist pins_on] $output {}]
        foreach pin $own {
          eco::netlist_move_pin netlist $pin ""
          set moved [lsearch -all -inline -exact -not $moved $pin]
        }
        foreach pin $moved {
          eco::netlist_move_pin netlist $pin $input
        }
        dict unset new_cells $name
        dict for {cell ends} $new_cells {
          dict for {end on} $ends {
            if {$on eq $output} {
              dict set new_cells $cell $end $input
            }
          }
        }
        dict unset netlist cells $name
        dict lappend effect changed_pins {*}$own {*}$moved
        dict lappend effect nets {*}[lsearch -all -inline -not -exact [list $input $output] ""]
      }
    }
    dict set effects $id $effect
  }
  return $effects
}

proc eco::shares_any {first second} {
  foreach item $first {
    if {$item in $second} {
      return 1
    }
  }
  return 0
}

# Why edit j cannot stand once edit i is dropped, or "" if it can.
proc eco::depends_on {later earlier} {
  if {[eco::shares_any [dict get $later named_cells] [dict get $earlier created_cells]]
      || [eco::shares_any [dict get $later named_nets] [dict get $earlier created_nets]]
      || [eco::shares_any [dict get $later edited] [dict get $earlier edited]]
      || [eco::shares_any [dict get $later named_pins] [dict get $earlier changed_pins]]} {
    return 1
  }
  foreach landing [dict get $later landing] {
    foreach vacated [dict get $earlier vacated] {
      if {[eco::overlaps $landing $vacated]} {
        return 1
      }
    }
  }
  return 0
}

# Edits dropped after a step refused named objects, each as {ID STEP
# OBJECT}: the edits that own an object, then every later edit that depends
# on a dropped one (STEP depends, OBJECT that edit as eN). An empty result
# means that no named object belongs to an edit.
proc eco::refused_edits {plan netlist refusal} {
  set effects [eco::edit_effects $plan $netlist]
  set dropped {}
  foreach item $refusal {
    if {[llength $item] != 3} {
      continue
    }
    lassign $item step kind name
    if {$step ni {access check_placement detailed_route route_check}} {
      continue
    }
    switch -- $kind {
      inst { set key edited }
      net { set key nets }
      default { continue }
    }
    dict for {id effect} $effects {
      if {$name in [dict get $effect $key] && ![dict exists $dropped $id]} {
        dict set dropped $id [list $step $name]
      }
    }
  }
  if {[dict size $dropped] == 0} {
    return {}
  }

  # Edits depend only on earlier ones, so one pass in list order closes
  # the set.
  foreach id [lsort -integer [dict keys $effects]] {
    if {[dict exists $dropped $id]} {
      continue
    }
    foreach earlier [lsort -integer [dict keys $dropped]] {
      if {$earlier < $id && [eco::depends_on [dict get $effects $id] [dict get $effects $earlier]]} {
        dict set dropped $id [list depends e$earlier]
        break
      }
    }
  }
  return [lmap id [lsort -integer [dict keys $dropped]] {list $id {*}[dict get $dropped $id]}]
}

# A list without the given edits, their moves included.
proc eco::without_edits {plan ids} {
  set kept {}
  set count 0
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind
    if {$id in $ids} {
      continue
    }
    lappend kept $edit
    if {$kind ne "move"} {
      incr count
    }
  }
  dict set plan edits $kept
  dict set plan count $count
  return $plan
}

# The refused record of each dropped edit: its line without the edit number.
proc eco::refused_records {plan ids} {
  set records {}
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    if {$id in $ids && $kind ne "move"} {
      lappend records "refused $kind [join $fields]"
    }
  }
  return $records
}
