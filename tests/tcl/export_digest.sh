#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

run_openroad export <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
set spef [file join [file dirname [eco::config_get database]] 6_final.spef]

eco_export export
eco_export_timing export -mode func -corner slow -spef $spef
write_db copy.odb
set digest [eco_digest]
puts "digest $digest"

# records against the formats
foreach {path title records} [list export/design.txt "eco-design 1" $test_design_records \
    export/timing/func.slow.txt "eco-timing 1" $test_timing_records] {
  set errors [format_errors $path $title $records]
  check {[llength $errors] == 0} "$path follows its format [lrange $errors 0 2]"
}

# the format check itself must catch a broken file
set text [read_text export/timing/func.slow.txt]
set broken [open broken.txt w]
puts -nonewline $broken [string map {"\nend\n" "\n" "\nclock " "\nclock extra "} $text]
close $broken
check {[llength [format_errors broken.txt "eco-timing 1" $test_timing_records]] >= 2} \
  "format check refuses a file with a bad clock record and no end line"

# digests and contents
set design [read_text export/design.txt]
set timing [read_text export/timing/func.slow.txt]
check {[regexp -line "^digest $digest\$" $design]} "design part carries the database digest"
check {[regexp -line "^digest $digest\$" $timing]} "timing part carries the same digest"
set block [ord::get_db_block]
set insts [regexp -all -line {^inst } $design]
check {$insts == [llength [$block getInsts]]} "every instance is exported ($insts)"
check {[regexp -line {^net clk clock dont_touch$} $design]} "clock source net is a dont_touch clock net"
check {[regexp -line {^net VDD power dont_touch$} $design]} "supply net is dont_touch"
check {[regexp -line {^clock core_clock 310\.000$} $timing]} "clock period in ps"
check {[regexp -all -line {^endpoint } $timing] > 0} "endpoints are listed"
check {[regexp -line {^limit \S+ 320\.000 } $timing]} "ASAP7 slow corner slew limit of 320 ps is exported"
check {[regexp -line {^set buffers BUFx2_ASAP7_75t_R } $design]} "buffer list expanded against the database masters"

# Slacks are OpenSTA's own per-pin figures.
set pin [get_pins {dpath.a_reg.out[0]$_DFFE_PP_/D}]
set expected [format %.3f [sta::get_object_property $pin slack_max_rise]]
check {[regexp -line "^pin dpath\\.a_reg\\.out\\\\\\\[0\\\\\\\]\\\$_DFFE_PP_/D $expected " $timing]} \
  "endpoint setup slack equals OpenSTA's pin slack ($expected)"
eco_test_finish
TCL

digest=$(grep -m1 '^digest ' "$work/export/design.txt" | cut -d' ' -f2)
ECO_EXPECT_DIGEST=$digest run_openroad reread <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db copy.odb
check {[eco_digest] eq $env(ECO_EXPECT_DIGEST)} "digest of the database read back equals the exported one"
eco_test_finish
TCL
echo "PASS: $test_name"
