#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_ihp

# The IHP kit's one rule deck serves both RC corners, so each extraction
# carries the corner's capacitance spread in its unit, as sign-off's does.
run_openroad extract <<'TCL'
eco_config [file join $test_cases ihp-gcd block.tcl]
read_db [eco::config_get database]
set written [lsort [eco_extract rc]]
check {[llength $written] == 2} "both RC corners extracted ([llength $written])"
foreach {rc unit} {max 1.12 min 0.88} {
  set channel [open [file join rc $rc.spef]]
  set text [read $channel]
  close $channel
  check {[regexp "\\*C_UNIT $unit PF" $text]} "$rc corner's capacitance unit is $unit PF"
}

# a SPEF without the unit line the spread rewrites is refused
set channel [open bad.spef w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*C_UNIT 1 FF"
close $channel
expect_error {eco::scale_spef bad.spef 1.12} "*has no '*C_UNIT 1 PF' line*" "a SPEF in other units is not scaled"
eco_test_finish
TCL
echo "PASS: $test_name"
