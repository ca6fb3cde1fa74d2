#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Every kit sets every key, and the cells and files it names are the
# platform's own.
tclsh <<TCL || fail "kit check failed"
namespace eval eco { variable repo_root [list $repo] }
source [list $repo/tcl/eco/util.tcl]
source [list $repo/tcl/eco/config.tcl]
set failed 0
set passed 0
proc check {condition message} {
  if {[uplevel 1 [list expr \$condition]]} {
    puts "PASS: \$message"
    incr ::passed
  } else {
    puts "FAIL: \$message"
    incr ::failed
  }
}
foreach {kit lef} {
  asap7 {
    platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
    platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef platforms/asap7/lef/asap7_tech_1x_201209.lef
  }
  ihp-sg13g2 {platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
} {
  set settings [eco::load_kit [file join [list $repo] kits \$kit.tcl]]
  set text ""
  foreach file \$lef {
    set channel [open [file join \$env(FLOW_HOME) \$file]]
    append text [read \$channel]
    close \$channel
  }
  set macros [regexp -all -inline -line {^MACRO (\S+)} \$text]
  set macros [lmap {line name} \$macros {set name}]
  foreach key {buffers inverters delay_cells filler_masters} {
    foreach pattern [dict get \$settings \$key] {
      check {[llength [lsearch -all -glob \$macros \$pattern]] > 0} "\$kit \$key \$pattern names a cell of the kit"
    }
  }
  dict for {rc rules} [dict get \$settings rc_corners] {
    check {[file readable \$rules]} "\$kit RC corner \$rc rules \$rules exist"
  }
  foreach key {signal_layers clock_layers} {
    foreach layer [split [dict get \$settings \$key] -] {
      check {[regexp "LAYER \$layer\\\\s" \$text]} "\$kit \$key layer \$layer is in the technology LEF"
    }
  }
}

# a kit that leaves out a key is refused
set broken [file join [list $work] broken.tcl]
set channel [open \$broken w]
puts \$channel "set buffers BUF*"
close \$channel
if {[catch {eco::load_kit \$broken} message] && [string match "*do not set*" \$message]} {
  puts "PASS: incomplete kit refused (\$message)"
  incr passed
} else {
  puts "FAIL: incomplete kit accepted"
  incr failed
}
puts "\$passed passed, \$failed failed"
exit [expr {\$failed > 0}]
TCL
echo "PASS: $test_name"
