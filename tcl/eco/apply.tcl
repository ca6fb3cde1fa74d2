namespace eval eco {
  variable routing_ready 0
  variable incremental 0
  variable touched_nets {}
  variable touched_cells {}
  variable refusal {}
}

proc eco::setup_routing {} {
  variable routing_ready
  if {$routing_ready} {
    return
  }
  set_routing_layers -signal [eco::setting signal_layers] -clock [eco::setting clock_layers]
  set_global_routing_layer_adjustment [eco::setting signal_layers] [eco::setting layer_adjustment]
  set_thread_count [eco::setting threads]
  set routing_ready 1
}

proc eco::step {command name body} {
  if {[catch {uplevel 1 $body} message]} {
    return -code error -errorcode [list ECO step $name] "$command: step $name failed: $message"
  }
}

proc eco_apply {args} {
  set command eco_apply
  eco::require_config $command
  if {[llength $args] != 1} {
    eco::fail $command "usage: eco_apply LIST"
  }
  set block [eco::block $command]
  eco::require_liberty $command
  set plan [eco::parse_changes [lindex $args 0] $command]
  set plan [eco::check_changes $plan $command]
  eco::apply_plan $block $plan $command
  return [dict get $plan count]
}

# Edits of a checked list, in list order. A failure here leaves the
# database changed, so the caller must not write it.
proc eco::apply_plan {block plan command} {
  variable incremental
  variable touched_nets
  variable touched_cells
  variable refusal
  set db [ord::get_db]
  set round [dict get $plan header round]
  set refusal {}

  # cells whose pin access the reroute checks
  set cells {}
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    switch -- $kind {
      size - move - buffer - delay { lappend cells [lindex $fields 0] }
      unbuffer { set cells [lsearch -all -inline -not -exact $cells [lindex $fields 0]] }
    }
  }

  eco::step $command global_route_start {
    eco::setup_routing
    if {![grt::have_routes]} {
      global_route
    }
    global_route -start_incremental
    set incremental 1
  }

  eco::step $command remove_fillers {
    set removed {}
    foreach coords [dict get $plan landing] {
      foreach name [eco::fills_under $coords] {
        if {$name ni $removed} {
          odb::dbInst_destroy [$block findInst $name]
          lappend removed $name
        }
      }
    }
  }

  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    eco::step $command "edit e$id ([dict get $plan path]:$line)" {
      eco::apply_edit $block $db $kind $fields
    }
  }

  eco::step $command global_connect {
    global_connect
  }

  eco::step $command check_placement {
    set channel [file tempfile report]
    close $channel
    set code [catch {check_placement -verbose -report_file_name $report} message]
    set named {}
    if {$code && [file exists $report]} {
      set named [eco::placement_report_insts $report]
    }
    file delete -force $report
    if {$code} {
      if {[llength $named]} {
        set refusal [lmap name $named {list check_placement inst $name}]
        append message " on [join $named]"
      }
      error $message
    }
  }

  eco::step $command filler_placement {
    set masters {}
    foreach name [eco::setting filler_masters] {
      if {[$db findMaster $name] ne "NULL"} {
        lappend masters $name
      }
    }
    if {[llength $masters] == 0} {
      error "none of the kit's filler masters is in the database"
    }
    filler_placement -prefix "eco_fill_r${round}_" $masters
    global_connect
  }

  lappend touched_nets {*}[dict get $plan touched_nets]
  set touched_nets [lsort -unique $touched_nets]
  lappend touched_cells {*}$cells
  set touched_cells [lsort -unique $touched_cells]
}

# instances that the placement checker's marker report names
proc eco::placement_report_insts {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {"type":\s*"inst",\s*"name":\s*"((?:[^"\\]|\\.)*)"} $text] {
    lappend names [string map {\\\\ \\ \\\" \"} $name]
  }
  return [lsort -unique $names]
}

proc eco::apply_edit {block db kind fields} {
  switch -- $kind {
    size {
      lassign $fields name master_name
      set inst [$block findInst $name]
      if {![$inst swapMaster [$db findMaster $master_name]]} {
        error "swapMaster of $name to $master_name refused"
      }
    }
    move {
      lassign $fields name x y orient
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[$inst getPlacementStatus] ni {FIRM}} {
        $inst setPlacementStatus PLACED
      }
    }
    buffer - delay {
      lassign $fields name master_name x y orient net_name new_name
      set master [$db findMaster $master_name]
      lassign [eco::signal_terms $master] inputs outputs
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cannot create instance $name"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [$block findNet $net_name]
      set new_net [odb::dbNet_create $block $new_name]
      if {$new_net eq "NULL"} {
        error "cannot create net $new_name"
      }
      set loads [lrange $fields 7 end]
      if {[lsearch -glob $loads /*] < 0} {
        foreach load $loads {
          eco::move_load $block $load $new_net
        }
        [$inst findITerm [lindex $inputs 0]] connect $net
        [$inst findITerm [lindex $outputs 0]] connect $new_net
      } else {
        # A port keeps its net, whose name the netlist writer gives the port, so
        # the driver and the other loads move to the new net instead.
        eco::move_others $block $net $new_net $loads
        [$inst findITerm [lindex $inputs 0]] connect $new_net
        [$inst findITerm [lindex $outputs 0]] connect $net
      }
    }
    unbuffer {
      set name [lindex $fields 0]
      set inst [$block findInst $name]
      lassign [eco::signal_terms [$inst getMaster]] inputs outputs
      set net [[$inst findITerm [lindex $inputs 0]] getNet]
      set removed_net [[$inst findITerm [lindex $outputs 0]] getNet]
      foreach iterm [$removed_net getITerms] {
        if {[[$iterm getInst] getName] ne $name} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $removed_net
    }
    swap_pins {
      lassign $fields name first second
      set inst [$block findInst $name]
      set first_term [$inst findITerm $first]
      set second_term [$inst findITerm $second]
      set first_net [$first_term getNet]
      set second_net [$second_term getNet]
      $first_term disconnect
      $second_term disconnect
      if {$second_net ne "NULL"} {
        $first_term connect $second_net
      }
      if {$first_net ne "NULL"} {
        $second_term connect $first_net
      }
    }
  }
}

proc eco::move_others {block net new_net loads} {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name ni $loads} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  foreach bterm [$net getBTerms] {
    if {"/[$bterm getName]" ni $loads} {
      $bterm disconnect
      $bterm connect $new_net
    }
  }
}

proc eco::move_load {block load net} {
  if {[string index $load 0] eq "/"} {
    set bterm [$block findBTerm [string range $load 1 end]]
    $bterm disconnect
    $bterm connect $net
    return
  }
  set slash [string last / $load]
  set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
  $iterm disconnect
  $iterm connect $net
}
