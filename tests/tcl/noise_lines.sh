#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
require_engine

# One round with the hand-written list, then the decision pass on its
# layout, whose export is the next one.
export ECO_STUB_ACCESS=$ECO_ENGINE
export ECO_ENGINE=$repo/tests/cases/tcl/engine_stub.tcl
export ECO_STUB_LIST=$repo/tests/cases/tcl/gcd/good.changes
unset ECO_STUB_LISTS ECO_STUB_FIXABLE
cat > "$work/block.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
run_dir [list $work/run]
CONFIG

run_openroad loop <<'TCL'
eco_config block.tcl
eco_run
set record [read_text run/round-1/round.txt]
set noise {}
set kinds {}
foreach line [split $record "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "noise"} {
    lappend kinds [lindex $fields 1]
    check {[llength $fields] == 4} "noise line has three fields: $line"
    dict set noise [lindex $fields 1] [lrange $fields 2 3]
  }
}
check {$kinds eq {setup hold slew cap}} "noise lines in the order setup, hold, slew, cap ($kinds)"
foreach kind {slew cap} {
  lassign [eco::dict_value $noise $kind {x x}] share count
  check {[string is integer -strict $count] && $count > 0} "noise $kind taken over $count pins"
  check {[string is double -strict $share] && $share >= 0 && $share <= 1} "noise $kind $share is a share of the limit"
}

# the next export carries them as settings
set next [read_text run/decide-1/export/design.txt]
foreach kind {setup hold slew cap} {
  set value [lindex [eco::dict_value $noise $kind {}] 0]
  check {$value ne "" && [regexp -line "^set noise_$kind [string map {. \\.} $value]\$" $next]} \
    "next export has set noise_$kind $value"
}
set errors [format_errors run/decide-1/export/design.txt "eco-design 1" $test_design_records]
check {[llength $errors] == 0} "next export follows its format [lrange $errors 0 2]"

# Slew and capacitance noise again from the two exports, by the rule of the
# round record: slow scenarios, signal nets with no pin on an edited cell,
# each pin once with its largest share.
proc slow_figures {dir} {
  set result {}
  foreach path [glob -directory [file join $dir timing] *.txt] {
    set text [read_text $path]
    if {![regexp -line {^role slow$} $text]} {
      continue
    }
    set pins {}
    foreach line [split $text "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      switch -- [lindex $fields 0] {
        pin {
          set slews [lsearch -all -inline -not -exact [lrange $fields 8 9] inf]
          dict set pins [lindex $fields 1] slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : "inf"}]
        }
        limit {
          dict set pins [lindex $fields 1] limits [lrange $fields 2 4]
        }
      }
    }
    dict set result [file rootname [file tail $path]] $pins
  }
  return $result
}

proc nearest_rank95 {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil(0.95 * [llength $sorted])) - 1)}]]
}

set edited {}
foreach line [split [read_text run/round-1/changes.txt] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[regexp {^e[0-9]+$} [lindex $fields 0]]} {
    dict set edited [lindex $fields 2] 1
  }
}
set kind_of {}
set pins_of {}
foreach line [split [read_text run/decide-1/export/design.txt] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net { dict set kind_of [lindex $fields 1] [lindex $fields 2] }
    conn { dict lappend pins_of [lindex $fields 1] [lindex $fields 2] }
  }
}
set untouched {}
dict for {net pins} $pins_of {
  if {[dict get $kind_of $net] ne "signal"} {
    continue
  }
  set hit 0
  foreach pin $pins {
    if {[dict exists $edited [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set hit 1
    }
  }
  if {!$hit} {
    lappend untouched {*}$pins
  }
}
check {[lsort [dict keys $edited]] eq {_321_ _387_ eco_r1_2}} "edited cells of the list: [dict keys $edited]"

set before [slow_figures run/round-1/export]
set after [slow_figures run/decide-1/export]
set slews {}
set loads {}
foreach pin $untouched {
  set slew -1
  set load -1
  dict for {scenario pins} $before {
    if {![dict exists $pins $pin limits] || ![dict exists $after $scenario $pin]} {
      continue
    }
    lassign [dict get $pins $pin limits] limit old_load cap_limit
    set old_slew [dict get $pins $pin slew]
    set new_slew [dict get $after $scenario $pin slew]
    if {$limit ni {inf 0} && "inf" ni [list $old_slew $new_slew]} {
      set slew [expr {max($slew, abs($new_slew - $old_slew) / $limit)}]
    }
    set new_load [lindex [eco::dict_value [dict get $after $scenario $pin] limits {inf inf inf}] 1]
    if {$cap_limit ni {inf 0} && "inf" ni [list $old_load $new_load]} {
      set load [expr {max($load, abs($new_load - $old_load) / $cap_limit)}]
    }
  }
  if {$slew >= 0} {
    lappend slews $slew
  }
  if {$load >= 0} {
    lappend loads $load
  }
}
foreach {kind values} [list slew $slews cap $loads] {
  lassign [eco::dict_value $noise $kind {-1 -1}] share count
  set expected [nearest_rank95 $values]
  check {$count == [llength $values] && abs($share - $expected) < 0.00006} \
    "noise $kind $share over $count pins is the 95th percentile [format %.4f $expected] over [llength $values] untouched pins"
}

# An endpoint that an edit reached without moving its prediction is no
# reroute noise, whatever its slack did.
set before {func.slow {setup {a/D 10 b/D 10 c/D 10} hold {}} func.fast {setup {a/D 20 b/D 20 c/D 20} hold {}}}
set after {func.slow {setup {a/D 510 b/D 11 c/D 12} hold {}} func.fast {setup {a/D 320 b/D 21 c/D 22} hold {}}}
set report [dict create predict {{func.slow c/D setup 12.5}} reach {{func.slow a/D setup}}]
lassign [eco::compare_rounds $before $after $report] slack_lines noise
check {[dict get $noise setup_count] == 2 && [dict get $noise setup] == 1.000} \
  "noise setup [dict get $noise setup] over [dict get $noise setup_count] endpoints leaves out the reached a/D"
check {$slack_lines eq {{slack func.slow c/D setup 12.5 12}}} "slack lines only for predictions: $slack_lines"
eco_test_finish
TCL
echo "PASS: $test_name"
