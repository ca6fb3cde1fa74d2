#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

run_openroad <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
set block [ord::get_db_block]
set start [eco_digest]
set count [llength [$block getInsts]]

proc refused {list pattern message} {
  global block start count
  set path [file join $::test_cases gcd $list]
  expect_error [list eco_apply $path] "eco_apply: $path:$pattern" $message
  check {[eco_digest] eq $start && [llength [$block getInsts]] == $count && !$::eco::incremental} \
    "database unchanged after $list"
}

# Each list is refused at the line that breaks it, before any change.
refused bad_digest.changes {*digest * does not match the database*} "stale digest refused"
refused bad_master.changes {6: unknown master INVx99_ASAP7_75t_R} "unknown master refused"
refused bad_overlap.changes {6: eco_r1_2 at 3402 4860 overlaps eco_r1_1} "overlapping new cells refused"
refused bad_name.changes {5: instance _321_ already exists} "existing instance name refused"
refused bad_net_name.changes {5: net net104 already exists} "existing net name refused"

# the same move is legal until a blockage covers its sites
set blockage [odb::dbBlockage_create $block 3500 4800 3800 5200]
refused bad_blockage.changes {7: _321_ at 3564 4860 lies on a hard blockage} "move onto a blockage refused"

# malformed lists and illegal edits, written here
set digest $start
set header "eco-changes 1\ndesign gcd\ndigest $digest\nround 1\n"
set cases [list \
  "no end" "${header}e1 size _321_ INVx2_ASAP7_75t_R\n" {*no 'end' line*} \
  "bad count" "${header}e1 size _321_ INVx2_ASAP7_75t_R\nend 2\n" {*:6: end gives 2 edits, the list has 1} \
  "edit order" "${header}e2 size _321_ INVx2_ASAP7_75t_R\nend 1\n" {*:5: edit e2 out of order*} \
  "field count" "${header}e1 size _321_\nend 1\n" {*:5: size has 3 fields} \
  "unknown edit" "${header}e1 clone _321_ x\nend 1\n" {*:5: unknown edit 'clone'} \
  "first line" "eco-changes 2\ndesign gcd\nend 0\n" {*:1: first line must be 'eco-changes 1'} \
  "other design" "eco-changes 1\ndesign tile\ndigest $digest\nround 1\nend 0\n" {*list is for design tile*} \
  "unknown instance" "${header}e1 size nothing INVx2_ASAP7_75t_R\nend 1\n" {*:5: unknown instance nothing} \
  "pin class" "${header}e1 size _321_ NAND2x1_ASAP7_75t_R\nend 1\n" {*:5: NAND2x1_ASAP7_75t_R does not have the pins of INVx1_ASAP7_75t_R} \
  "load elsewhere" "${header}e1 buffer eco_r1_1 BUFx2_ASAP7_75t_R 3294 4860 R0 _005_ eco_r1_1_net _387_/A\nend 1\n" {*:5: load _387_/A is not on net _005_} \
  "driver as load" "${header}e1 buffer eco_r1_1 BUFx2_ASAP7_75t_R 3294 4860 R0 _005_ eco_r1_1_net _321_/Y\nend 1\n" {*:5: _321_/Y drives net _005_ and cannot be a load} \
  "not a buffer" "${header}e1 buffer eco_r1_1 INVx2_ASAP7_75t_R 3294 4860 R0 _005_ eco_r1_1_net _496_/CI\nend 1\n" {*:5: INVx2_ASAP7_75t_R is not a buffer} \
  "off grid" "${header}e1 buffer eco_r1_1 BUFx2_ASAP7_75t_R 3300 4860 R0 _005_ eco_r1_1_net _496_/CI\nend 1\n" {*:5: eco_r1_1 at 3300 4860 is off the site grid} \
  "orientation" "${header}e1 buffer eco_r1_1 BUFx2_ASAP7_75t_R 3294 4860 MX _005_ eco_r1_1_net _496_/CI\nend 1\n" {*:5: eco_r1_1 has orientation MX on a R0 row} \
  "off row" "${header}e1 buffer eco_r1_1 BUFx2_ASAP7_75t_R 3294 4900 R0 _005_ eco_r1_1_net _496_/CI\nend 1\n" {*:5: eco_r1_1 at 3294 4900 is not on a row} \
  "asymmetric pins" "${header}e1 swap_pins _338_ A Y\nend 1\n" {*:5: Y is not an input of INVx1_ASAP7_75t_R} \
  "moved onto a cell" "${header}e1 move _321_ 2700 2160 R0\ne1 swap_pins _387_ A B\nend 1\n" {*:5: _321_ at 2700 2160 overlaps _290_} \
  "move alone" "${header}e1 move _321_ 3564 4860 R0\nend 1\n" {*:6: edit e1 has moves but no edit line} \
]
set index 0
foreach {name text pattern} $cases {
  set path [file join [pwd] case[incr index].changes]
  set channel [open $path w]
  puts -nonewline $channel [subst -nocommands -novariables $text]
  close $channel
  expect_error [list eco_apply $path] "eco_apply: $pattern" "$name refused"
  check {[eco_digest] eq $start && [llength [$block getInsts]] == $count} "database unchanged after $name"
}

# a pin swap needs inputs that the function treats alike
set path [file join [pwd] asymmetric.changes]
set channel [open $path w]
puts -nonewline $channel "${header}e1 swap_pins [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "AO21x1_ASAP7_75t_R" ? [$inst getName] : [continue]}}] 0] A1 B\nend 1\n"
close $channel
expect_error [list eco_apply $path] "eco_apply: *:5: A1 and B of AO21x1_ASAP7_75t_R are not symmetric" "swap of asymmetric inputs refused"

# commands check their arguments
expect_error {eco_apply} "eco_apply: usage:*" "eco_apply without a list refused"
expect_error {eco_apply missing.changes} "eco_apply: cannot read missing.changes" "missing list named"
expect_error {eco_export_timing out -mode func -corner slow -spef missing.spef} "*cannot read SPEF missing.spef" "missing SPEF named"
expect_error {eco_export_timing out -mode func -corner nowhere -spef [eco::config_get database]} "*unknown corner nowhere" "unknown corner named"
expect_error {eco_route} "eco_route: no incremental route is open*" "route without an apply refused"
expect_error {eco_config missing.tcl} "eco_config: cannot read block configuration *missing.tcl" "missing configuration named"
set bad [open bad_block.tcl w]
puts $bad "database [list [eco::config_get database]]\nkit asap7\nclock_ports clk\ncorner slow -role slow -rc typ -liberty missing.lib\nmode func -sdc missing.sdc"
close $bad
expect_error {eco_config bad_block.tcl} "eco_config: * names a missing file *missing.lib" "configuration with a missing Liberty file refused"
eco_test_finish
TCL
echo "PASS: $test_name"
