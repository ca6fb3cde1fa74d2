#!/usr/bin/env tclsh
# Stand-in for eco-engine. Round N gets the Nth list of ECO_STUB_LISTS, or
# round 1 the list in ECO_STUB_LIST, with the export's digest. Other rounds
# and every decision pass get no edit. The pin access check before the
# reroute goes to the real engine named by ECO_STUB_ACCESS.

if {[lindex $argv 0] eq "-access"} {
  if {![info exists env(ECO_STUB_ACCESS)] || ![file executable $env(ECO_STUB_ACCESS)]} {
    puts stderr "eco-engine: error: ECO_STUB_ACCESS does not name the engine for the access check"
    exit 2
  }
  exit [catch {exec $env(ECO_STUB_ACCESS) {*}$argv >@ stdout 2>@ stderr}]
}

set dir [lindex $argv 0]
set decide_only 0
foreach {key value} [lrange $argv 1 end] {
  switch -- $key {
    -out { set out $value }
    -report { set report $value }
    -decide_only { set decide_only 1 }
  }
}
if {[lsearch $argv -decide_only] >= 0} {
  set decide_only 1
}

set channel [open [file join $dir design.txt]]
set design ""
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    design { set design [lindex $fields 1] }
    digest { set digest [lindex $fields 1] }
    round { set round [lindex $fields 1] }
    master { break }
  }
}
close $channel
if {$design eq ""} {
  puts stderr "eco-engine: error: [file join $dir design.txt]:1: no design record"
  exit 2
}

set lists {}
if {[info exists env(ECO_STUB_LISTS)]} {
  set lists $env(ECO_STUB_LISTS)
} elseif {[info exists env(ECO_STUB_LIST)]} {
  set lists [list $env(ECO_STUB_LIST)]
}
set given [lindex $lists [expr {$round - 1}]]

set edits "eco-changes 1\ndesign $design\ndigest $digest\nround $round\nend 0\n"
if {!$decide_only && $given ne ""} {
  set channel [open $given]
  set edits [regsub -line {^digest .*$} [read $channel] "digest $digest"]
  close $channel
}
set channel [open $out w]
puts -nonewline $channel $edits
close $channel

# the first setup endpoint is predicted at its exported slack
set predict ""
set timing [lindex [lsort [glob -nocomplain -directory [file join $dir timing] *.txt]] 0]
if {$timing ne ""} {
  set scenario [file rootname [file tail $timing]]
  set channel [open $timing]
  set slack {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "pin"} {
      dict set slack [lindex $fields 1] [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "endpoint" && [lindex $fields 2] in {setup both}} {
      set pin [lindex $fields 1]
      set predict "predict $scenario $pin setup [dict get $slack $pin]\n"
      break
    }
  }
  close $channel
}

# One decision pass reports a fixable hold miss when ECO_STUB_FIXABLE names
# a marker file that does not exist yet.
set left ""
if {$decide_only && [info exists env(ECO_STUB_FIXABLE)] && ![file exists $env(ECO_STUB_FIXABLE)]} {
  close [open $env(ECO_STUB_FIXABLE) w]
  set left "left hold $scenario $pin -1.000 0.000 fixable\n"
}

# A round followed by another list leaves a fixable miss, so the loop goes
# on to that round.
if {!$decide_only && $given ne "" && [lindex $lists $round] ne ""} {
  set left "left setup $scenario $pin -1.000 0.000 fixable\n"
}

set channel [open $report w]
puts -nonewline $channel "eco-report 1\ndesign $design\nround $round\n${left}${predict}summary edits 0\nend\n"
close $channel
