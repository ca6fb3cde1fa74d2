#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
require_engine

# Both runs have the same round 1, which fixes two of the 19 hold misses of
# hold_margin.sdc and gains about 14 ps on the worst setup path. Round 2
# of run "wns" fixes two more but puts a delay cell before the worst
# output, so it has the fewest violations and breaks the WNS bar. Round 2 of
# run "tns" only adds delay before an output that is not the worst, which
# leaves the bars and violations of round 1 and makes TNS worse.
export ECO_STUB_ACCESS=$ECO_ENGINE
export ECO_ENGINE=$repo/tests/cases/tcl/engine_stub.tcl
unset ECO_STUB_LIST ECO_STUB_FIXABLE
cases=$repo/tests/cases/tcl/gcd
for run in wns tns; do
  cat > "$work/block_$run.tcl" <<CONFIG
source [list $cases/block.tcl]
mode func -sdc [list $cases/hold_margin.sdc]
run_dir [list $work/$run]
CONFIG
done

cat > "$work/summary.tcl" <<'TCL'
# layouts of a run summary, by number
proc read_summary {path} {
  set layouts {}
  set kept ""
  set previous ""
  foreach line [split [string trimright [read_text $path] "\n"] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "bars"} {
      dict set layouts [lindex $fields 1] after_layout [expr {$previous eq "layout [lindex $fields 1]"}]
    }
    set previous [lrange $fields 0 1]
    switch -- [lindex $fields 0] {
      layout {
        if {[llength $fields] != 10 || [lindex $fields 2] ne "violations" || [lindex $fields 8] ne "area"} {
          error "bad layout line: $line"
        }
        lassign $fields - layout - violations - tns - wns - area
        dict set layouts $layout figures [dict create violations $violations tns $tns wns $wns area $area]
      }
      bars {
        if {[llength $fields] != 5} {
          error "bad bars line: $line"
        }
        dict set layouts [lindex $fields 1] bars [lrange $fields 2 4]
      }
      scenario {
        if {[llength $fields] != 13} {
          error "bad scenario line: $line"
        }
        set values {}
        foreach {key value} [lrange $fields 3 end] {
          dict set values $key $value
        }
        dict set layouts [lindex $fields 1] scenarios [lindex $fields 2] $values
      }
      kept {
        set kept [lindex $fields 1]
      }
    }
  }
  return [dict create layouts $layouts kept $kept]
}

proc slow_scenarios {} {
  set slow {}
  dict for {mode entry} [eco::config_get modes] {
    dict for {corner corner_entry} [eco::config_get corners] {
      if {[dict get $corner_entry role] eq "slow"} {
        lappend slow $mode.$corner
      }
    }
  }
  return $slow
}

proc worse {slack reference} {
  expr {$slack ne "inf" && ($reference eq "inf" || $slack < $reference)}
}

# The bars of each layout again, from its scenario lines and by the rule of
# the kept round, as {MET MISSED BROKEN}
proc expected_bars {layouts} {
  set start [dict get $layouts 0]
  set start_area [dict get $start figures area]
  set result {}
  dict for {layout entry} $layouts {
    set missed {}
    foreach bar {slew cap hold} {
      dict for {scenario values} [dict get $entry scenarios] {
        if {[dict get $values $bar] > 0} {
          dict set missed $bar 1
        }
      }
    }
    foreach scenario [slow_scenarios] {
      set values [dict get $entry scenarios $scenario]
      set first [dict get $start scenarios $scenario]
      if {[dict get $values tns] < 0.5 * [dict get $first tns]} {
        dict set missed tns 1
      }
      if {[worse [dict get $values wns] [dict get $first wns]]} {
        dict set missed wns 1
      }
    }
    if {[dict get $entry figures area] - $start_area > [eco::setting area_allowance] * $start_area + 1e-4} {
      dict set missed area 1
    }
    dict set result $layout [list [lmap bar {slew cap hold tns wns area} {expr {[dict exists $missed $bar] ? [continue] : $bar}}] \
      [lmap bar {slew cap hold tns wns area} {expr {[dict exists $missed $bar] ? $bar : [continue]}}]]
  }
  set start_met [lindex [dict get $result 0] 0]
  dict for {layout bars} $result {
    lassign $bars met missed
    set broken [llength [lmap bar $missed {expr {$bar in $start_met ? $bar : [continue]}}]]
    dict set result $layout [list [expr {[llength $met] ? [join $met ,] : "-"}] \
      [expr {[llength $missed] ? [join $missed ,] : "-"}] $broken]
  }
  return $result
}

# layout kept by broken bars, then missed bars, violations, TNS and area,
# the earlier one on a full tie
proc expected_kept {layouts bars} {
  set best ""
  foreach layout [lsort -integer [dict keys $layouts]] {
    set figures [dict get $layouts $layout figures]
    lassign [dict get $bars $layout] met missed broken
    set key [list $broken [expr {$missed eq "-" ? 0 : [llength [split $missed ,]]}] \
      [dict get $figures violations] [expr {-[dict get $figures tns]}] [dict get $figures area]]
    if {$best eq "" || [key_less $key $best_key]} {
      set best $layout
      set best_key $key
    }
  }
  return $best
}

proc key_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

# checks common to both runs
proc check_summary {run} {
  set summary [read_summary $run/run.txt]
  set layouts [dict get $summary layouts]
  check {[lsort -integer [dict keys $layouts]] eq {0 1 2}} "$run: run summary has layouts 0, 1 and 2"
  set bars [expected_bars $layouts]
  dict for {layout entry} $layouts {
    check {[dict exists $entry bars] && [dict get $entry after_layout]} "$run: layout $layout has a bars line after its layout line"
    check {[eco::dict_value $entry bars {}] eq [dict get $bars $layout]} \
      "$run: bars $layout [eco::dict_value $entry bars {}] as its scenario lines give ([dict get $bars $layout])"
    set violations 0
    dict for {scenario values} [dict get $entry scenarios] {
      incr violations [expr {[dict get $values slew] + [dict get $values cap] + [dict get $values hold]}]
    }
    check {[dict get $entry figures violations] == $violations} "$run: layout $layout counts $violations violations"
  }
  set expected [expected_kept $layouts $bars]
  check {[dict get $summary kept] eq $expected} "$run: kept [dict get $summary kept] is the layout that the ranking keeps ($expected)"
  check {[regexp -line {^reason \S} [read_text $run/run.txt]]} "$run: kept layout has its reason"
  return $layouts
}
TCL

ECO_STUB_LISTS="$cases/kept_hold.changes $cases/kept_wns.changes" run_openroad wns <<'TCL'
source summary.tcl
eco_config block_wns.tcl
eco_run
set layouts [check_summary wns]
proc figure {layout key} {
  upvar layouts layouts
  return [dict get $layouts $layout figures $key]
}
proc slow {layout key} {
  upvar layouts layouts
  return [dict get $layouts $layout scenarios func.slow $key]
}

# the case itself
check {[figure 0 violations] == 19} "start has the 19 hold misses of hold_margin.sdc ([figure 0 violations])"
check {[figure 1 violations] < [figure 0 violations] && [figure 2 violations] < [figure 1 violations]} \
  "round 2 has the fewest violations ([figure 0 violations], [figure 1 violations], [figure 2 violations])"
check {[worse [slow 2 wns] [slow 0 wns]]} "round 2 makes slow WNS worse than the start ([slow 0 wns] to [slow 2 wns])"
check {![worse [slow 1 wns] [slow 0 wns]]} "round 1 keeps slow WNS ([slow 1 wns])"
check {[lindex [dict get $layouts 2 bars] 2] == 1 && "wns" in [split [lindex [dict get $layouts 2 bars] 1] ,]} \
  "round 2 breaks the WNS bar that the start meets ([dict get $layouts 2 bars])"
check {[lindex [dict get $layouts 1 bars] 2] == 0} "round 1 breaks no bar"
check {[regexp -line {^kept 1$} [read_text wns/run.txt]]} "run keeps round 1, not round 2 with fewer violations"
eco_test_finish
TCL
[ "$(sha256sum < "$work/wns/final.odb")" = "$(sha256sum < "$work/wns/round-1/eco.odb")" ] \
  || fail "wns: final.odb is not the database of round 1"
echo "PASS: wns: final.odb is the database of round 1"

ECO_STUB_LISTS="$cases/kept_hold.changes $cases/kept_tns.changes" run_openroad tns <<'TCL'
source summary.tcl
eco_config block_tns.tcl
eco_run
set layouts [check_summary tns]
proc figure {layout key} {
  upvar layouts layouts
  return [dict get $layouts $layout figures $key]
}
dict for {layout entry} $layouts {
  check {[lindex [dict get $entry bars] 2] == 0} "layout $layout breaks no bar"
}
check {[lrange [dict get $layouts 1 bars] 0 1] eq [lrange [dict get $layouts 2 bars] 0 1]} \
  "rounds 1 and 2 meet and miss the same bars"
check {[figure 1 violations] < [figure 0 violations]} "round 1 has fewer violations than the start"
check {[figure 2 violations] == [figure 1 violations] && [figure 2 tns] < [figure 1 tns]} \
  "round 2 has the violations of round 1 and a worse TNS ([figure 1 tns] to [figure 2 tns])"
check {[regexp -line {^kept 1$} [read_text tns/run.txt]]} "run keeps round 1 by violations and TNS"
eco_test_finish
TCL
[ "$(sha256sum < "$work/tns/final.odb")" = "$(sha256sum < "$work/tns/round-1/eco.odb")" ] \
  || fail "tns: final.odb is not the database of round 1"
echo "PASS: tns: final.odb is the database of round 1"

# The ranking on written exports, for the keys that the loop runs do not
# reach: area, a full tie, missed bars before violations, and each bar that
# the start meets.
run_openroad ranking <<'TCL'
eco_config [file join $test_cases gcd block.tcl]

# export with the setup slacks of the slow scenario, the hold slacks of the
# fast one, slew and capacitance violations and the area spent
proc export {dir setup hold slews caps spent} {
  file mkdir $dir/timing
  set channel [open $dir/design.txt w]
  puts $channel "eco-design 1\ndesign gcd\nstart_area 1000\nspent_area $spent\nend"
  close $channel
  foreach {scenario role} {func.slow slow func.fast fast} {
    set lines [list "eco-timing 1" "design gcd" "mode func" "corner [lindex [split $scenario .] 1]" "role $role"]
    set index 0
    foreach slack [expr {$role eq "slow" ? $setup : $hold}] {
      set pin r[incr index]/D
      if {$role eq "slow"} {
        lappend lines "pin $pin $slack $slack 50 50 100 100 10 10" "endpoint $pin setup"
      } else {
        lappend lines "pin $pin 100 100 $slack $slack 100 100 10 10" "endpoint $pin hold"
      }
    }
    if {$role eq "slow"} {
      for {set i 0} {$i < $slews} {incr i} {
        lappend lines "pin s$i/Y inf inf inf inf 100 100 400 400" "limit s$i/Y 320 1 10 1 inf"
      }
      for {set i 0} {$i < $caps} {incr i} {
        lappend lines "pin c$i/Y inf inf inf inf 100 100 10 10" "limit c$i/Y 320 12 10 1 inf"
      }
    }
    lappend lines end
    set channel [open $dir/timing/$scenario.txt w]
    puts $channel [join $lines "\n"]
    close $channel
  }
  return $dir
}

# Each case lists its layouts, from the start, and the one to keep.
set start {{-10 -20} {5 5} 2 0 0}
set cases [list \
  "fewer violations but WNS broken" [list $start {{-25 0} {5 5} 0 0 0}] 0 \
  "fewest violations without a broken bar" [list $start {{-10 -20} {5 5} 1 0 0} {{-10 -20} {5 5} 2 0 0}] 1 \
  "better TNS at equal violations" [list $start {{-10 -20} {5 5} 1 0 0} {{-10 -18} {5 5} 1 0 0}] 2 \
  "less area at equal violations and TNS" [list $start {{-10 -18} {5 5} 1 0 9} {{-10 -18} {5 5} 1 0 4}] 2 \
  "earlier layout on a full tie" [list $start {{-10 -18} {5 5} 1 0 4} {{-10 -18} {5 5} 1 0 4}] 1 \
  "fewer missed bars before violations" [list $start {{-4 -5} {5 5} 5 0 0} {{-10 -20} {5 5} 1 0 0}] 1 \
  "hold bar broken" [list $start {{-4 -5} {5 -1} 0 0 0}] 0 \
  "cap bar broken" [list $start {{-4 -5} {5 5} 0 1 0}] 0 \
  "area bar broken" [list $start {{-4 -5} {5 5} 0 0 31}] 0 \
  "slew bar broken" [list {{-10 -20} {5 5} 0 0 0} {{-4 -5} {5 5} 1 0 0}] 0 \
]
set number 0
foreach {name layouts kept} $cases {
  set exports {}
  set index 0
  foreach layout $layouts {
    dict set exports $index [export [file join [pwd] case[incr number] layout$index] {*}$layout]
    incr index
  }
  check {[eco::best_layout [pwd] $exports] == $kept} "$name: layout $kept kept ([eco::best_layout [pwd] $exports])"
}
eco_test_finish
TCL
echo "PASS: $test_name"
