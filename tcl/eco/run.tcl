namespace eval eco {
  variable step_times {}
  variable bar_names {slew cap hold tns wns area}
}

proc eco::timed {name body} {
  variable step_times
  set start [eco::now]
  set code [catch {uplevel 1 $body} result options]
  dict set step_times $name [format %.1f [expr {[eco::now] - $start}]]
  return -options $options $result
}

proc eco::openroad_command {} {
  if {[info exists ::env(ECO_OPENROAD)]} {
    return $::env(ECO_OPENROAD)
  }
  return openroad
}

# child sessions side by side, jobs of {name script log}
proc eco::run_children {jobs {timeout ""}} {
  eco::start_children $jobs
  return [eco::wait_children $timeout]
}

proc eco::start_children {jobs} {
  variable children
  set children {}
  foreach job $jobs {
    lassign $job name script log
    # The session writes its log itself, so a busy parent never stalls it
    # on a full pipe.
    set ::env(ECO_CHILD_LOG) $log
    set channel [open "|[list sh -c {exec "$@" > "$ECO_CHILD_LOG" 2>&1} sh \
      [eco::openroad_command] -no_init -exit $script]" r]
    fconfigure $channel -blocking 0
    dict set children $name [dict create channel $channel start [eco::now] done 0 code 0 message ""]
    fileevent $channel readable [list eco::child_event $name]
  }
  unset ::env(ECO_CHILD_LOG)
}

proc eco::wait_children {{timeout ""}} {
  variable children
  if {$timeout eq ""} {
    set timeout [eco::setting child_timeout]
  }
  set timeout [expr {int($timeout * 1000)}]
  set timer [after $timeout {set ::eco::children_timeout 1}]
  set ::eco::children_timeout 0
  while {1} {
    set running 0
    dict for {name child} $children {
      if {![dict get $child done]} {
        incr running
      }
    }
    if {$running == 0 || $::eco::children_timeout} {
      break
    }
    vwait ::eco::children
  }
  after cancel $timer

  set results {}
  dict for {name child} $children {
    if {![dict get $child done]} {
      set channel [dict get $child channel]
      foreach process [pid $channel] {
        catch {exec kill $process}
      }
      catch {close $channel}
      dict set child code 1
      dict set child message "timed out after [expr {$timeout / 1000}] s"
    }
    dict set results $name [list [dict get $child code] [dict get $child message] \
      [format %.1f [expr {[eco::dict_value $child finish [eco::now]] - [dict get $child start]}]]]
  }
  return $results
}

proc eco::child_event {name} {
  variable children
  set channel [dict get $children $name channel]
  read $channel
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code [catch {close $channel} message]
  set child [dict get $children $name]
  dict set child done 1
  dict set child code $code
  dict set child message $message
  dict set child finish [eco::now]
  dict set children $name $child
}

proc eco::dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc eco::child_script {path db body} {
  set config [dict get $::eco::config file]
  set lines [list \
    "source [list [file join $::eco::package_dir eco.tcl]]" \
    "eco_config [list $config]"]
  if {$db ne ""} {
    lappend lines "read_db [list $db]"
    foreach lef [eco::config_get lef] {
      lappend lines "read_lef -library [list $lef]"
    }
  }
  lappend lines {*}$body
  eco::write_text $path "[join $lines "\n"]\n"
  return $path
}

proc eco::scenarios {} {
  set scenarios {}
  dict for {mode entry} [eco::config_get modes] {
    dict for {corner corner_entry} [eco::config_get corners] {
      if {[dict get $corner_entry role] ne "typical"} {
        lappend scenarios [list $mode $corner]
      }
    }
  }
  return $scenarios
}

# one timing session per scenario
proc eco::start_timing {db spef_dir dir} {
  set logs [file join $dir logs]
  file mkdir $logs
  set jobs {}
  foreach scenario [eco::scenarios] {
    lassign $scenario mode corner
    set rc [eco::config_get corners]
    set rc [dict get $rc $corner rc]
    set spef [file join $spef_dir $rc.spef]
    set script [eco::child_script [file join $logs timing.$mode.$corner.tcl] $db [list \
      "eco_export_timing [list $dir] -mode [list $mode] -corner [list $corner] -spef [list $spef]"]]
    lappend jobs [list $mode.$corner $script [file join $logs timing.$mode.$corner.log]]
  }
  eco::start_children $jobs
}

proc eco::finish_timing {dir} {
  set logs [file join $dir logs]
  set failed {}
  dict for {name result} [eco::wait_children] {
    lassign $result code message seconds
    if {$code} {
      lappend failed "$name ([string trim $message]; see [file join $logs timing.$name.log])"
    }
  }
  if {[llength $failed]} {
    eco::fail eco_run "timing export failed for [join $failed {, }]"
  }
}

# Extraction runs in a session of its own because the router cannot read
# wires back after extract_parasitics has reordered them in memory.
proc eco::extract_in_child {db dir} {
  file mkdir $dir
  set log [file join $dir extract.log]
  set script [eco::child_script [file join $dir extract.tcl] $db [list \
    "eco_extract [list $dir]"]]
  lassign [dict get [eco::run_children [list [list extract $script $log]]] extract] code message
  if {$code} {
    eco::fail eco_run "extraction of $db failed: [string trim $message] (log $log)"
  }
}

proc eco::read_report {path command} {
  set lines [eco::read_lines $path $command]
  if {[lindex [eco::fields [lindex $lines 0]] 0] ne "eco-report" || [lindex [eco::fields [lindex $lines 0]] 1] ne "1"} {
    eco::fail $command "$path: first line must be 'eco-report 1'"
  }
  set report [dict create left {} blocked {} predict {} summary {} complete 0]
  set number 0
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [eco::fields $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $fields 0] {
      design - round { }
      left {
        if {[llength $fields] != 7} {
          eco::fail $command "$path:[expr {$number + 1}]: left takes 6 fields"
        }
        dict lappend report left [lrange $fields 1 end]
      }
      blocked {
        if {[llength $fields] != 10} {
          eco::fail $command "$path:[expr {$number + 1}]: blocked takes 9 fields"
        }
        dict lappend report blocked [lrange $fields 1 end]
      }
      predict {
        if {[llength $fields] != 5} {
          eco::fail $command "$path:[expr {$number + 1}]: predict takes 4 fields"
        }
        dict lappend report predict [lrange $fields 1 end]
      }
      summary {
        dict lappend report summary [lrange $fields 1 end]
      }
      end {
        dict set report complete 1
      }
      default {
        eco::fail $command "$path:[expr {$number + 1}]: unknown record [lindex $fields 0]"
      }
    }
  }
  if {![dict get $report complete]} {
    eco::fail $command "$path has no 'end' line; the report is incomplete"
  }
  return $report
}

proc eco::run_engine {dir list report log decide_only} {
  set engine [eco::config_get engine]
  if {$engine eq "" || ![file executable $engine]} {
    eco::fail eco_run "engine '$engine' is not an executable; set engine in the block configuration or ECO_ENGINE"
  }
  set arguments [list $dir -out $list -report $report -threads [eco::setting threads] -log $log]
  if {$decide_only} {
    lappend arguments -decide_only
  }
  set output [file rootname $log].out
  if {[catch {exec $engine {*}$arguments >& $output} message]} {
    set tail [lrange [eco::read_lines $output eco_run] end-3 end]
    eco::fail eco_run "engine failed: [string trim [join $tail { }]] (output $output)"
  }
  return [eco::read_report $report eco_run]
}

proc eco::count_edits {path} {
  set plan [eco::parse_changes $path eco_run]
  return [dict get $plan count]
}

# endpoint slacks and violation totals of an export
proc eco::read_timing {dir} {
  set result {}
  set files [lsort [glob -nocomplain -directory [file join $dir timing] *.txt]]
  if {[llength $files] == 0} {
    eco::fail eco_run "no timing files in $dir/timing"
  }
  foreach path $files {
    set scenario [file rootname [file tail $path]]
    set role ""
    set pins {}
    set slew 0
    set cap 0
    set endpoints {}
    set lines [eco::read_lines $path eco_run]
    if {[lindex $lines 0] ne "eco-timing 1"} {
      eco::fail eco_run "$path: first line must be 'eco-timing 1'"
    }
    set complete 0
    foreach line $lines {
      set fields [eco::fields $line]
      switch -- [lindex $fields 0] {
        role { set role [lindex $fields 1] }
        pin {
          dict set pins [lindex $fields 1] [lrange $fields 2 end]
        }
        limit {
          lassign $fields - pin max_slew load max_cap
          if {$max_slew ne "inf" && [dict exists $pins $pin]} {
            lassign [dict get $pins $pin] - - - - - - rise fall
            if {$rise ne "inf" && max($rise, $fall) > $max_slew} {
              incr slew
            }
          }
          if {$max_cap ne "inf" && $load ne "inf" && $load > $max_cap} {
            incr cap
          }
        }
        endpoint {
          dict set endpoints [lindex $fields 1] [lindex $fields 2]
        }
        end { set complete 1 }
      }
    }
    if {!$complete} {
      eco::fail eco_run "$path has no 'end' line"
    }
    set setup {}
    set hold {}
    set hold_count 0
    set tns 0.0
    set wns inf
    dict for {pin kind} $endpoints {
      lassign [dict get $pins $pin] setup_rise setup_fall hold_rise hold_fall
      if {$kind in {setup both}} {
        set value [eco::min_slack $setup_rise $setup_fall]
        if {$value ne "inf"} {
          dict set setup $pin $value
          if {$value < 0} {
            set tns [expr {$tns + $value}]
          }
          if {$wns eq "inf" || $value < $wns} {
            set wns $value
          }
        }
      }
      if {$kind in {hold both}} {
        set value [eco::min_slack $hold_rise $hold_fall]
        if {$value ne "inf"} {
          dict set hold $pin $value
          if {$value < 0} {
            incr hold_count
          }
        }
      }
    }
    dict set result $scenario [dict create role $role setup $setup hold $hold \
      slew $slew cap $cap hold_violations $hold_count tns $tns wns $wns]
  }
  return $result
}

proc eco::min_slack {rise fall} {
  if {$rise eq "inf"} {
    return $fall
  }
  if {$fall eq "inf"} {
    return $rise
  }
  return [expr {min($rise, $fall)}]
}

proc eco::bars {timing area} {
  set violations 0
  set tns 0.0
  set wns inf
  dict for {scenario figures} $timing {
    incr violations [expr {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures hold_violations]}]
    if {[dict get $figures role] eq "slow"} {
      set tns [expr {$tns + [dict get $figures tns]}]
      set value [dict get $figures wns]
      if {$value ne "inf" && ($wns eq "inf" || $value < $wns)} {
        set wns $value
      }
    }
  }
  return [dict create violations $violations tns $tns wns $wns area $area]
}

proc eco::percentile95 {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  set index [expr {int(ceil(0.95 * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

# predicted against measured slack, and reroute noise
proc eco::compare_rounds {before after report} {
  set touched {}
  set lines {}
  foreach prediction [dict get $report predict] {
    lassign $prediction scenario pin kind predicted
    dict set touched $pin 1
    set measured inf
    if {[dict exists $after $scenario $kind $pin]} {
      set measured [dict get $after $scenario $kind $pin]
    }
    lappend lines "slack $scenario $pin $kind $predicted $measured"
  }
  foreach kind {setup hold} {
    set differences {}
    dict for {scenario figures} $after {
      if {![dict exists $before $scenario]} {
        continue
      }
      dict for {pin value} [dict get $figures $kind] {
        if {[dict exists $touched $pin] || ![dict exists $before $scenario $kind $pin]} {
          continue
        }
        lappend differences [expr {abs($value - [dict get $before $scenario $kind $pin])}]
      }
    }
    dict set noise $kind [format %.3f [eco::percentile95 $differences]]
    dict set noise ${kind}_count [llength $differences]
  }
  return [list $lines $noise]
}

# Slew and driver load of every pin at the slow corners of an export, with
# the limits, by scenario: pin -> {slew slew_limit load cap_limit}
proc eco::read_electrical {dir} {
  set result {}
  set files [lsort [glob -nocomplain -directory [file join $dir timing] *.txt]]
  if {[llength $files] == 0} {
    eco::fail eco_run "no timing files in $dir/timing"
  }
  foreach path $files {
    set pins {}
    set role ""
    set complete 0
    foreach line [eco::read_lines $path eco_run] {
      set fields [eco::fields $line]
      switch -- [lindex $fields 0] {
        role {
          set role [lindex $fields 1]
          if {$role ne "slow"} {
            break
          }
        }
        pin {
          lassign $fields - pin - - - - - - rise fall
          set slew inf
          set values [lsearch -all -inline -not -exact [list $rise $fall] inf]
          if {[llength $values]} {
            set slew [tcl::mathfunc::max {*}$values]
          }
          dict set pins $pin [list $slew inf inf inf]
        }
        limit {
          lassign $fields - pin max_slew load max_cap
          if {[dict exists $pins $pin]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 3 $max_slew $load $max_cap]
          }
        }
        end { set complete 1 }
      }
    }
    if {$role eq ""} {
      eco::fail eco_run "$path has no role line"
    }
    if {$role ne "slow"} {
      continue
    }
    if {!$complete} {
      eco::fail eco_run "$path has no 'end' line"
    }
    dict set result [file rootname [file tail $path]] $pins
  }
  return $result
}

# Reroute noise of slews and loads, as shares of the limit, on the signal
# nets that no edit touched. A pin counts with its worst slow scenario.
proc eco::electrical_noise {before_dir after_dir changes} {
  set edited {}
  set touched {}
  set removed {}
  foreach edit [dict get [eco::parse_changes $changes eco_run] edits] {
    lassign $edit - - kind fields
    dict set edited [lindex $fields 0] 1
    if {$kind in {buffer delay}} {
      dict set touched [lindex $fields 5] 1
      dict set touched [lindex $fields 6] 1
    }
    if {$kind eq "unbuffer"} {
      dict set removed [lindex $fields 0] 1
    }
  }

  # A removed buffer is gone from the design after the round, so its input
  # net is found in the design before it.
  if {[dict size $removed]} {
    foreach line [eco::read_lines [file join $before_dir design.txt] eco_run] {
      set fields [eco::fields $line]
      if {[lindex $fields 0] ne "conn"} {
        continue
      }
      set pin [lindex $fields 2]
      if {[dict exists $removed [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
        dict set touched [lindex $fields 1] 1
      }
    }
  }

  # nets after the round, with those of every edited or moved cell
  set kinds {}
  set net_of {}
  foreach line [eco::read_lines [file join $after_dir design.txt] eco_run] {
    set fields [eco::fields $line]
    switch -- [lindex $fields 0] {
      net {
        dict set kinds [lindex $fields 1] [lindex $fields 2]
      }
      conn {
        lassign $fields - net pin
        dict set net_of $pin $net
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $edited $instance]} {
          dict set touched $net 1
        }
      }
    }
  }

  set before [eco::read_electrical $before_dir]
  set after [eco::read_electrical $after_dir]
  set slews {}
  set loads {}
  dict for {pin net} $net_of {
    if {![dict exists $kinds $net]} {
      eco::fail eco_run "$after_dir/design.txt connects $pin to net $net, which it does not list"
    }
    if {[dict exists $touched $net] || [dict get $kinds $net] ne "signal"} {
      continue
    }
    set slew -1
    set load -1
    dict for {scenario pins} $before {
      if {![dict exists $pins $pin] || ![dict exists $after $scenario $pin]} {
        continue
      }
      lassign [dict get $pins $pin] old_slew slew_limit old_load cap_limit
      lassign [dict get $after $scenario $pin] new_slew - new_load
      if {$old_slew ne "inf" && $new_slew ne "inf" && $slew_limit ne "inf" && $slew_limit > 0} {
        set slew [expr {max($slew, abs(double($new_slew) - $old_slew) / $slew_limit)}]
      }
      if {$old_load ne "inf" && $new_load ne "inf" && $cap_limit ne "inf" && $cap_limit > 0} {
        set load [expr {max($load, abs(double($new_load) - $old_load) / $cap_limit)}]
      }
    }
    if {$slew >= 0} {
      lappend slews $slew
    }
    if {$load >= 0} {
      lappend loads $load
    }
  }
  return [dict create slew [format %.4f [eco::percentile95 $slews]] slew_count [llength $slews] \
    cap [format %.4f [eco::percentile95 $loads]] cap_count [llength $loads]]
}

# Added cell area per region, with the engine's regions: squares of side
# max(core's shorter side / 8, region_rows rows), the last row and column
# taking the remainder. A removed buffer gives its area back.
proc eco::region_areas {block plan} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set side [expr {max(min([$core dx], [$core dy]) / 8, [eco::setting region_rows] * $row_height)}]
  set columns [expr {max(1, [$core dx] / $side)}]
  set region_rows [expr {max(1, [$core dy] / $side)}]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set areas {}
  set masters {}
  set places {}
  foreach edit [dict get $plan edits] {
    lassign $edit line id kind fields
    set name [lindex $fields 0]
    set master [$db findMaster [lindex $fields 1]]
    switch -- $kind {
      size {
        if {![dict exists $masters $name]} {
          set inst [$block findInst $name]
          dict set masters $name [$inst getMaster]
          dict set places $name [$inst getLocation]
        }
        set old [dict get $masters $name]
        set added [expr {(double([$master getWidth]) - [$old getWidth]) * [$master getHeight]}]
      }
      buffer - delay {
        dict set places $name [lrange $fields 2 3]
        set added [expr {double([$master getWidth]) * [$master getHeight]}]
      }
      unbuffer {
        if {![dict exists $masters $name]} {
          set inst [$block findInst $name]
          dict set masters $name [$inst getMaster]
          dict set places $name [$inst getLocation]
        }
        set master [dict get $masters $name]
        set added [expr {-double([$master getWidth]) * [$master getHeight]}]
      }
      default {
        continue
      }
    }
    dict set masters $name $master
    lassign [dict get $places $name] x y
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $side)}]
    set region_row [expr {min($region_rows - 1, ($y - [$core yMin]) / $side)}]
    set key "$column $region_row"
    dict set areas $key [expr {[eco::dict_value $areas $key 0.0] + $added / $dbu / $dbu}]
  }
  return $areas
}

proc eco::write_round_record {dir record} {
  set lines [list "eco-round 1" "round [dict get $record round]"]
  lappend lines "input [dict get $record input] [dict get $record input_digest]"
  if {[dict exists $record output]} {
    lappend lines "output [dict get $record output] [dict get $record output_digest]"
  }
  lappend lines "changes [dict get $record changes]"
  if {[dict exists $record report]} {
    lappend lines "report [dict get $record report]"
  }
  if {[llength [eco::dict_value $record drt1231 {}]]} {
    lappend lines "drt1231 [join [dict get $record drt1231]]"
  }
  dict for {name seconds} [eco::dict_value $record steps {}] {
    lappend lines "step $name $seconds"
  }
  dict for {kind count} [eco::dict_value $record edits {}] {
    lappend lines "edits $kind $count"
  }
  dict for {region area} [eco::dict_value $record regions {}] {
    lappend lines [format "area %s %.4f" $region $area]
  }
  if {[dict exists $record area]} {
    lappend lines [format "area_total %.4f %.4f" [dict get $record start_area] [dict get $record area]]
  }
  if {[dict exists $record drc]} {
    lappend lines "drc [dict get $record drc]"
  }
  if {[dict exists $record kept_wires]} {
    lappend lines "kept_wires [dict get $record kept_wires]"
  }
  if {[dict exists $record failed]} {
    lappend lines "failed [dict get $record failed]"
  }
  lappend lines end
  eco::write_text [file join $dir round.txt] "[join $lines "\n"]\n"
}

proc eco::read_round_record {dir command} {
  set path [file join $dir round.txt]
  set lines [eco::read_lines $path $command]
  if {[lindex $lines 0] ne "eco-round 1"} {
    eco::fail $command "$path: first line must be 'eco-round 1'"
  }
  set record [dict create drt1231 {} changes "" complete 0]
  foreach line [lrange $lines 1 end] {
    set fields [eco::fields $line]
    switch -- [lindex $fields 0] {
      changes { dict set record changes [file join $dir [lindex $fields 1]] }
      drt1231 { dict set record drt1231 [lrange $fields 1 end] }
      kept_wires { dict set record kept_wires [lindex $fields 1] }
      output { dict set record output [lindex $fields 1] }
      end { dict set record complete 1 }
    }
  }
  if {![dict get $record complete]} {
    eco::fail $command "$path is incomplete"
  }
  return $record
}

proc eco::empty_changes {path block round} {
  set text "eco-changes 1\ndesign [$block getName]\ndigest [eco::design_digest $block]\nround $round\nend 0\n"
  eco::write_text $path $text
}

proc eco::write_database {path} {
  set temp "$path.tmp[pid]"
  write_db $temp
  file rename -force $temp $path
}

proc eco::load_design {db} {
  read_db $db
  foreach lef [eco::config_get lef] {
    read_lef -library $lef
  }
  eco::read_corner_liberty [eco::first_corner] eco_run
}

proc eco::first_corner {} {
  dict for {corner entry} [eco::config_get corners] {
    if {[dict get $entry role] eq "slow"} {
      return $corner
    }
  }
  return [lindex [dict keys [eco::config_get corners]] 0]
}

# apply, route, write and extract
proc eco::layout_round {dir plan record} {
  set block [ord::get_db_block]
  eco::timed apply {
    eco::apply_plan $block $plan eco_run
  }
  set routed [eco::timed route {
    eco_route -dir [file join $dir route]
  }]
  dict set record drt1231 [dict get $routed drt1231]
  dict set record drc [dict get $routed violations]
  dict set record kept_wires [dict get $routed kept]
  set output [file join $dir eco.odb]
  eco::timed write_db {
    eco::write_database $output
  }
  eco::timed extract {
    eco::extract_in_child $output $dir
  }
  dict set record output $output
  dict set record output_digest [eco::design_digest $block]
  return $record
}

proc eco_run {args} {
  set command eco_run
  eco::require_config $command
  set mode rounds
  set from ""
  set first_round 1
  while {[llength $args]} {
    set args [lassign $args key]
    switch -- $key {
      -baseline { set mode baseline }
      -resume { set mode resume }
      -from { set args [lassign $args from first_round] }
      default { eco::fail $command "unknown option $key (-baseline, -resume)" }
    }
  }
  set run_dir [eco::config_get run_dir]
  if {$run_dir eq ""} {
    eco::fail $command "the block configuration names no run_dir"
  }
  file mkdir $run_dir
  if {[ord::get_db_block] ne "NULL"} {
    eco::fail $command "a design is already loaded; eco_run reads the database itself"
  }
  switch -- $mode {
    baseline {
      return [eco::run_baseline $run_dir]
    }
    resume {
      lassign [eco::last_layout $run_dir] from first_round
    }
  }
  return [eco::run_rounds $run_dir $from $first_round]
}

# The last round that wrote its database. A run stopped later goes on from
# there; without one it starts afresh.
proc eco::last_layout {run_dir} {
  set last 0
  foreach dir [glob -nocomplain -directory $run_dir round-*] {
    set round [string range [file tail $dir] 6 end]
    if {[string is integer -strict $round] && $round > $last
        && [file exists [file join $dir eco.odb]] && [file exists [file join $dir round.txt]]} {
      set last $round
    }
  }
  if {$last == 0 || ![file exists [file join $run_dir round-0 start.txt]]} {
    return {"" 1}
  }
  return [list $last [expr {$last + 1}]]
}

proc eco::run_baseline {run_dir} {
  variable step_times
  set step_times {}
  set start [eco::config_get database]
  set dir [file join $run_dir baseline]
  file mkdir $dir
  eco::load_design $start
  set block [ord::get_db_block]
  set changes [file join $dir changes.txt]
  eco::empty_changes $changes $block 1
  set plan [eco::check_changes [eco::parse_changes $changes eco_run] eco_run]
  set record [dict create round 0 input $start input_digest [dict get $plan digest] changes changes.txt]
  set record [eco::layout_round $dir $plan $record]
  dict set record steps $step_times
  eco::write_round_record $dir $record
  return [dict get $record output]
}

# Export of the layout in memory. Its timing measures the round that made
# it, and the noise of the last measured round goes into the settings.
proc eco::export_layout {run_dir layout input export round start_area area} {
  eco::start_timing $input [file join $run_dir round-$layout] $export
  set code [catch {
    eco_export $export -round $round -start_area $start_area \
      -spent_area [format %.4f [expr {$area - $start_area}]]
  } message options]
  eco::finish_timing $export
  if {$code} {
    return -options $options $message
  }
  if {$layout > 0} {
    eco::complete_round $run_dir $layout [eco::read_timing $export] $export
  }
  set noise [eco::latest_noise $run_dir]
  set settings {}
  foreach kind {setup hold slew cap} {
    if {[dict exists $noise $kind]} {
      lappend settings noise_$kind [dict get $noise $kind]
    }
  }
  if {[llength $settings]} {
    eco::add_settings [file join $export design.txt] $settings
  }
}

proc eco::add_settings {path settings} {
  set lines [eco::read_lines $path eco_run]
  set last [lindex [lsearch -all -regexp $lines {^set }] end]
  set added [lmap {key value} $settings {string cat "set " $key " " $value}]
  set lines [linsert $lines [expr {$last + 1}] {*}$added]
  eco::write_text $path [join $lines "\n"]
}

proc eco::layout_path {run_dir layout} {
  if {$layout == 0} {
    return [eco::config_get database]
  }
  return [file join $run_dir round-$layout eco.odb]
}

proc eco::run_rounds {run_dir from first_round} {
  set limit [eco::config_get rounds]

  # start layout and its extraction
  if {$from eq ""} {
    foreach old [glob -nocomplain -directory $run_dir round-* decide-* continue-* session-* run.txt final.odb] {
      file delete -force $old
    }
    set layout 0
    eco::load_design [eco::config_get database]
    set block [ord::get_db_block]
    set start_area [eco::cell_area $block]
    set dir [file join $run_dir round-0]
    eco::extract_in_child [eco::config_get database] $dir
    eco::write_text [file join $dir start.txt] "start_area $start_area\ndigest [eco::design_digest $block]\n"
  } else {
    set layout $from
    eco::load_design [eco::layout_path $run_dir $layout]
    set start_area [lindex [eco::fields [lindex [eco::read_lines [file join $run_dir round-0 start.txt] eco_run] 0]] 1]
  }

  # Every round runs in a session of its own, so that its detailed route is
  # the first of the session, as eco_route needs to keep wires.
  set round [expr {$first_round - 1}]
  set next $first_round
  while {$round < $limit} {
    incr round
    set next [expr {$round + 1}]
    set dir [file join $run_dir round-$round]
    file delete -force $dir
    lassign [eco::run_session $run_dir round-$round \
      [list "eco::play_round [list $run_dir] $layout $round $start_area"]] code message
    set record [file join $dir round.txt]
    set lines [expr {[file exists $record] ? [eco::read_lines $record eco_run] : {}}]
    set failed [lsearch -inline $lines "failed *"]
    if {$failed ne ""} {
      eco::stop_run $run_dir $layout "round $round" [string range $failed 7 end]
    }
    if {$code} {
      eco::stop_run $run_dir $layout "round $round" $message
    }
    if {[lsearch $lines "output *"] < 0} {
      break
    }
    set layout $round

    set met 1
    foreach left [dict get [eco::read_report [file join $dir report.txt] eco_run] left] {
      if {[lindex $left end] eq "fixable"} {
        set met 0
      }
    }
    if {$met} {
      break
    }
  }

  # judge the last layout, keep the best and give reasons
  set exports [eco::known_exports $run_dir]
  if {![dict exists $exports $layout]} {
    set export [file join $run_dir decide-$layout export]
    lassign [eco::run_session $run_dir decide-$layout \
      [list "eco::export_written [list $run_dir] $layout [list $export] $next $start_area"]] code message
    if {$code} {
      eco::stop_run $run_dir $layout "export of layout $layout" $message
    }
    dict set exports $layout $export
  }
  set best [eco::best_layout $run_dir $exports]
  set decide_dir [file join $run_dir decide-$best]
  file mkdir $decide_dir
  set decision [eco::run_engine [dict get $exports $best] [file join $decide_dir changes.txt] \
    [file join $decide_dir report.txt] [file join $decide_dir engine.log] 1]
  set fixable 0
  foreach left [dict get $decision left] {
    if {[lindex $left end] eq "fixable"} {
      incr fixable
    }
  }
  if {$fixable && $next <= $limit} {
    return [eco::continue_in_child $run_dir $best $next]
  }
  eco::keep_layout $run_dir $best
  eco::write_summary $run_dir $best [expr {$fixable ? "round limit reached with $fixable fixable violations" : "decision pass found no edit"}]
  return [file join $run_dir final.odb]
}

# Tcl commands in a new session, waited for. The message is the session's
# last error line.
proc eco::run_session {run_dir name body} {
  set log [file join $run_dir session-$name.log]
  set script [eco::child_script [file join $run_dir session-$name.tcl] "" $body]
  lassign [dict get [eco::run_children [list [list $name $script $log]] [expr {24 * 3600}]] $name] code message
  if {$code && [file readable $log]} {
    set errors [lsearch -all -inline [eco::read_lines $log eco_run] "Error*"]
    if {[llength $errors]} {
      set message [lindex $errors end]
    }
  }
  return [list $code "[string trim $message] (log $log)"]
}

# One round on a written layout: export, decide, apply, route, write and
# extract
proc eco::play_round {run_dir layout round start_area} {
  variable step_times
  set step_times {}
  set input [eco::layout_path $run_dir $layout]
  eco::load_design $input
  set block [ord::get_db_block]
  set dir [file join $run_dir round-$round]
  file delete -force $dir
  file mkdir $dir
  set export [file join $dir export]

  # export: the design part is written while the timing sessions run
  set area [eco::cell_area $block]
  eco::timed export {
    eco::export_layout $run_dir $layout $input $export $round $start_area $area
  }

  set changes [file join $dir changes.txt]
  set record [dict create round $round input $input input_digest [eco::design_digest $block] \
    changes changes.txt report report.txt start_area $start_area area $area]
  if {[catch {
    eco::timed engine {
      eco::run_engine $export $changes [file join $dir report.txt] [file join $dir engine.log] 0
    }
  } result options]} {
    dict set record failed [string map {"\n" " "} $result]
    dict set record steps $step_times
    eco::write_round_record $dir $record
    return -options $options $result
  }

  set plan [eco::parse_changes $changes eco_run]
  if {[dict get $plan count] == 0} {
    dict set record steps $step_times
    eco::write_round_record $dir $record
    return
  }
  dict set record edits [eco::edit_counts $plan]
  set code [catch {
    set plan [eco::check_changes $plan eco_run]
    dict set record regions [eco::region_areas $block $plan]
    eco::layout_round $dir $plan $record
  } result options]
  if {$code} {
    dict set record failed [string map {"\n" " "} $result]
    dict set record steps $step_times
    eco::write_round_record $dir $record
    return -options $options $result
  }
  set record $result
  dict set record area [eco::cell_area $block]
  dict set record steps $step_times
  eco::write_round_record $dir $record
}

proc eco::export_written {run_dir layout export round start_area} {
  set path [eco::layout_path $run_dir $layout]
  eco::load_design $path
  eco::export_layout $run_dir $layout $path $export $round $start_area [eco::cell_area [ord::get_db_block]]
}

# A failed round or export still leaves the last good layout and, where the
# start was exported, the summary of the layouts judged so far.
proc eco::stop_run {run_dir layout what message} {
  eco::keep_layout $run_dir $layout
  if {[catch {eco::write_summary $run_dir $layout "$what failed: $message"} problem]} {
    eco::fail eco_run "$what failed and layout $layout is kept, with no run summary ($problem): $message"
  }
  eco::fail eco_run "$what failed and layout $layout is kept: $message"
}

proc eco::keep_layout {run_dir layout} {
  set temp [file join $run_dir final.odb.tmp[pid]]
  file copy -force [eco::layout_path $run_dir $layout] $temp
  file rename -force $temp [file join $run_dir final.odb]
}

proc eco::edit_counts {plan} {
  set counts {}
  foreach edit [dict get $plan edits] {
    set kind [lindex $edit 2]
    dict incr counts $kind
  }
  return $counts
}

proc eco::known_exports {run_dir} {
  set exports {}
  foreach dir [glob -nocomplain -directory $run_dir round-*] {
    set round [string range [file tail $dir] 6 end]
    if {![string is integer -strict $round] || $round == 0} {
      continue
    }
    if {![file exists [file join $dir export design.txt]] || ![file exists [file join $dir round.txt]]} {
      continue
    }
    set record [eco::read_round_record $dir eco_run]
    set input [lindex [eco::fields [lsearch -inline [eco::read_lines [file join $dir round.txt] eco_run] "input *"]] 1]
    set layout [expr {$input eq [eco::config_get database] ? 0 : [string range [file tail [file dirname $input]] 6 end]}]
    if {![dict exists $exports $layout]} {
      dict set exports $layout [file join $dir export]
    }
  }
  foreach dir [glob -nocomplain -directory $run_dir decide-*] {
    set layout [string range [file tail $dir] 7 end]
    if {[file exists [file join $dir export design.txt]] && ![dict exists $exports $layout]} {
      dict set exports $layout [file join $dir export]
    }
  }
  return $exports
}

# measured slacks into the record of the round that made the layout
proc eco::complete_round {run_dir layout timing export} {
  if {$layout == 0} {
    return
  }
  set dir [file join $run_dir round-$layout]
  set path [file join $dir round.txt]
  set lines [eco::read_lines $path eco_run]
  set lines [lsearch -all -inline -not -regexp $lines {^(slack|noise|end)( |$)}]
  set lines [lsearch -all -inline -not -exact $lines ""]
  set report [eco::read_report [file join $dir report.txt] eco_run]
  set before [eco::slack_table [eco::read_timing [file join $dir export]]]
  set after [eco::slack_table $timing]
  lassign [eco::compare_rounds $before $after $report] slack noise
  set changes [dict get [eco::read_round_record $dir eco_run] changes]
  set noise [dict merge $noise [eco::electrical_noise [file join $dir export] $export $changes]]
  lappend lines {*}$slack
  foreach kind {setup hold slew cap} {
    lappend lines "noise $kind [dict get $noise $kind] [dict get $noise ${kind}_count]"
  }
  lappend lines end
  eco::write_text $path "[join $lines "\n"]\n"
}

proc eco::slack_table {timing} {
  set table {}
  dict for {scenario figures} $timing {
    dict set table $scenario [dict create setup [dict get $figures setup] hold [dict get $figures hold]]
  }
  return $table
}

# Noise of the last measured round, which may have been undone when the
# run went on from an earlier layout.
proc eco::latest_noise {run_dir} {
  set noise {}
  set latest 0
  foreach dir [glob -nocomplain -directory $run_dir round-*] {
    set round [string range [file tail $dir] 6 end]
    if {![string is integer -strict $round] || $round <= $latest || ![file exists [file join $dir round.txt]]} {
      continue
    }
    set found {}
    foreach line [eco::read_lines [file join $dir round.txt] eco_run] {
      set fields [eco::fields $line]
      if {[lindex $fields 0] eq "noise"} {
        dict set found [lindex $fields 1] [lindex $fields 2]
      }
    }
    if {[dict size $found]} {
      set noise $found
      set latest $round
    }
  }
  return $noise
}

proc eco::export_areas {export} {
  set areas {start 0 spent 0}
  foreach line [eco::read_lines [file join $export design.txt] eco_run] {
    set fields [eco::fields $line]
    switch -- [lindex $fields 0] {
      start_area { dict set areas start [lindex $fields 1] }
      spent_area { dict set areas spent [lindex $fields 1] }
      master { break }
    }
  }
  return $areas
}

# Bars that a layout misses, judged on its extraction. TNS and WNS are
# compared scenario by scenario with the start's.
proc eco::missed_bars {figures start} {
  variable bar_names
  set missed {}
  dict for {scenario values} [dict get $figures timing] {
    foreach {bar key} {slew slew cap cap hold hold_violations} {
      if {[dict get $values $key] > 0} {
        dict set missed $bar 1
      }
    }
    if {[dict get $values role] ne "slow"} {
      continue
    }
    if {![dict exists $start timing $scenario]} {
      eco::fail eco_run "the start's export has no timing of scenario $scenario"
    }
    set first [dict get $start timing $scenario]
    if {[dict get $values tns] < 0.5 * [dict get $first tns]} {
      dict set missed tns 1
    }
    if {[eco::slack_below [dict get $values wns] [dict get $first wns]]} {
      dict set missed wns 1
    }
  }
  set areas [dict get $figures areas]
  if {[dict get $areas spent] > [eco::setting area_allowance] * [dict get $areas start]} {
    dict set missed area 1
  }
  set result {}
  foreach bar $bar_names {
    if {[dict exists $missed $bar]} {
      lappend result $bar
    }
  }
  return $result
}

# Negative slack worse than a reference's. WNS is the worst negative
# slack, so a positive slack that shrinks but stays positive is no worse;
# inf is no constrained path.
proc eco::slack_below {slack reference} {
  if {$slack eq "inf"} {
    return 0
  }
  if {$reference eq "inf"} {
    set reference 0
  }
  return [expr {min($slack, 0) < min($reference, 0)}]
}

# Figures and bars of every layout. Layout 0 is the start, and a bar that
# the start meets and a layout misses is broken by that layout.
proc eco::judge_layouts {exports} {
  if {![dict exists $exports 0]} {
    eco::fail eco_run "no export of the start, so the layouts cannot be judged"
  }
  set judged {}
  foreach layout [lsort -integer [dict keys $exports]] {
    set export [dict get $exports $layout]
    set timing [eco::read_timing $export]
    set areas [eco::export_areas $export]
    set total [expr {[dict get $areas start] + [dict get $areas spent]}]
    dict set judged $layout [dict create timing $timing areas $areas bars [eco::bars $timing $total]]
  }

  set start [dict get $judged 0]
  set start_missed [eco::missed_bars $start $start]
  dict for {layout figures} $judged {
    set missed [eco::missed_bars $figures $start]
    set broken 0
    foreach bar $missed {
      if {$bar ni $start_missed} {
        incr broken
      }
    }
    dict set judged $layout missed $missed
    dict set judged $layout broken $broken
  }
  return $judged
}

proc eco::best_layout {run_dir exports} {
  set best ""
  set best_key {}
  dict for {layout figures} [eco::judge_layouts $exports] {
    set bars [dict get $figures bars]
    set key [list [dict get $figures broken] [llength [dict get $figures missed]] \
      [dict get $bars violations] [expr {-[dict get $bars tns]}] [dict get $bars area]]
    if {$best eq "" || [eco::key_less $key $best_key]} {
      set best $layout
      set best_key $key
    }
  }
  return $best
}

proc eco::key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

proc eco::continue_in_child {run_dir layout round} {
  set log [file join $run_dir continue-$round.log]
  set script [eco::child_script [file join $run_dir continue-$round.tcl] "" [list \
    "eco_run -from $layout $round"]]
  set result [eco::run_children [list [list continue $script $log]] [expr {24 * 3600}]]
  lassign [dict get $result continue] code message
  if {$code} {
    eco::fail eco_run "run from layout $layout, round $round failed: [string trim $message] (log $log)"
  }
  return [file join $run_dir final.odb]
}

proc eco::write_summary {run_dir kept reason} {
  variable bar_names
  set lines [list "eco-run 1" "design [[ord::get_db_block] getName]"]
  dict for {layout judged} [eco::judge_layouts [eco::known_exports $run_dir]] {
    set bars [dict get $judged bars]
    lappend lines [format "layout %d violations %d setup_tns %.3f setup_wns %s area %.4f" \
      $layout [dict get $bars violations] [dict get $bars tns] [dict get $bars wns] [dict get $bars area]]
    set missed [dict get $judged missed]
    set met {}
    foreach bar $bar_names {
      if {$bar ni $missed} {
        lappend met $bar
      }
    }
    lappend lines [format "bars %d %s %s %d" $layout [expr {[llength $met] ? [join $met ,] : "-"}] \
      [expr {[llength $missed] ? [join $missed ,] : "-"}] [dict get $judged broken]]
    dict for {scenario figures} [dict get $judged timing] {
      lappend lines [format "scenario %d %s slew %d cap %d hold %d tns %.3f wns %s" $layout $scenario \
        [dict get $figures slew] [dict get $figures cap] [dict get $figures hold_violations] \
        [dict get $figures tns] [dict get $figures wns]]
    }
  }
  foreach dir [lsort -dictionary [glob -nocomplain -directory $run_dir round-*]] {
    if {![file exists [file join $dir round.txt]]} {
      continue
    }
    foreach line [eco::read_lines [file join $dir round.txt] eco_run] {
      set fields [eco::fields $line]
      if {[lindex $fields 0] in {step edits failed}} {
        lappend lines "round [string range [file tail $dir] 6 end] $line"
      }
    }
  }
  lappend lines "kept $kept"
  lappend lines "reason $reason"
  set decision [file join $run_dir decide-$kept report.txt]
  if {[file exists $decision]} {
    set decided [eco::read_report $decision eco_run]
    foreach left [dict get $decided left] {
      lappend lines "left [join $left]"
    }
    foreach blocked [dict get $decided blocked] {
      lappend lines "blocked [join $blocked]"
    }
  }
  lappend lines end
  eco::write_text [file join $run_dir run.txt] "[join $lines "\n"]\n"
}

proc eco_replay {args} {
  set command eco_replay
  eco::require_config $command
  if {[llength $args] < 4 || [lindex $args end-1] ne "-out"} {
    eco::fail $command "usage: eco_replay START ROUNDDIR... -out FILE"
  }
  set start [lindex $args 0]
  set rounds [lrange $args 1 end-2]
  set output [lindex $args end]
  if {![file readable $start]} {
    eco::fail $command "cannot read start database $start"
  }
  set records {}
  foreach dir $rounds {
    lappend records $dir [eco::read_round_record $dir $command]
  }
  if {[ord::get_db_block] ne "NULL"} {
    eco::fail $command "a design is already loaded; eco_replay reads the start itself"
  }

  # The rounds before the last are replayed in a session of their own, so
  # that the last round's detailed route is the first of this session.
  set input $start
  if {[llength $rounds] > 1} {
    set input [file join [file dirname $output] replay-[file tail [lindex $rounds end-1]].odb]
    lassign [eco::run_session [file dirname $output] replay-[file tail [lindex $rounds end-1]] \
      [list "eco_replay [list $start] [join [lmap dir [lrange $rounds 0 end-1] {list $dir}]] -out [list $input]"]] \
      code message
    if {$code} {
      eco::fail $command "replay of [join [lrange $rounds 0 end-1]] failed: $message"
    }
  }
  eco::load_design $input
  set block [ord::get_db_block]
  lassign [lrange $records end-1 end] dir record
  if {[eco::count_edits [dict get $record changes]] > 0} {
    set plan [eco::check_changes [eco::parse_changes [dict get $record changes] $command] $command]
    eco::apply_plan $block $plan $command
    set routed [eco_route -dir [file join [file dirname $output] replay-[file tail $dir]] -drt1231 [dict get $record drt1231]]
    if {[dict exists $record kept_wires] && [dict get $routed kept] != [dict get $record kept_wires]} {
      eco::fail $command "$dir: the reroute kept the wires of [dict get $routed kept] nets where the run kept\
        [dict get $record kept_wires]; reroute_keep must be as in the run"
    }
  }
  eco::write_database $output
  return [eco::design_digest $block]
}
