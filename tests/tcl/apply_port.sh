#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
command -v yosys > /dev/null || fail "yosys is not installed"

run_openroad apply <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
set block [ord::get_db_block]

set count [eco_apply [file join $test_cases gcd port_delay.changes]]
check {$count == 1} "one edit applied"

proc pins_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  set pins [lmap iterm [$net getITerms] {eco::iterm_name $iterm}]
  foreach bterm [$net getBTerms] {
    lappend pins /[$bterm getName]
  }
  return [lsort $pins]
}

# port on its own net, driven by the delay cell
set delay [$block findInst eco_r1_1]
check {$delay ne "NULL" && [[$delay getMaster] getName] eq "HB1xp67_ASAP7_75t_R"} "delay cell eco_r1_1 created"
check {[[[$block findBTerm resp_val] getNet] getName] eq "resp_val"} "port resp_val stays on net resp_val"
check {[pins_of resp_val] eq {/resp_val eco_r1_1/Y}} "eco_r1_1/Y drives resp_val and nothing else is on it ([pins_of resp_val])"
check {[pins_of eco_r1_1_net] eq {eco_r1_1/A output53/Y}} "old driver output53/Y is on eco_r1_1_net with the delay input ([pins_of eco_r1_1_net])"
check {[pins_of net53] eq {_343_/Y _346_/B1 output53/A}} "input net of output53 unchanged"

# legal placement
check {[$delay getLocation] eq {2862 2160} && [$delay getOrient] eq "R0"} "delay cell placed at 2862 2160 R0"
check {![catch {check_placement -verbose}]} "check_placement passes after apply"
set bbox [$delay getBBox]
set overlaps 0
foreach inst [$block getInsts] {
  if {$inst eq $delay} {
    continue
  }
  set other [$inst getBBox]
  if {[$other xMin] < [$bbox xMax] && [$bbox xMin] < [$other xMax] && [$other yMin] < [$bbox yMax] && [$bbox yMin] < [$other yMax]} {
    incr overlaps
  }
}
check {$overlaps == 0} "nothing overlaps the delay cell"

set channel [open applied.digest w]
puts $channel [eco_digest]
close $channel

# Fillers, decaps and taps have no Liberty cell, so they are left out of the
# netlist as in the stock flow's own.
set physical {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[join [eco::signal_terms $master] ""] eq ""} {
    lappend physical [$master getName]
  } elseif {[llength [eco::master_clock_pins $master]]} {
    lappend registers [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] eco.v
set netlist [read_text eco.v]
check {![regexp {assign\s+resp_val\s*=} $netlist]} "netlist has no assign to resp_val"
check {[regexp {eco_r1_1\s*\(\.A\(eco_r1_1_net\),\s*\.Y\(resp_val\)\)} $netlist]} "netlist shows eco_r1_1 driving resp_val"

# The cells are black boxes to yosys, so its scc pass takes their port
# directions and the registers are left out to break the real feedback.
set liberty [dict get [eco::config_get corners] slow liberty]
set reads [join [lmap path $liberty {list read_liberty -lib $path}] "\n"]
set channel [open drivers.ys w]
puts $channel "$reads\nread_verilog eco.v\nhierarchy -check -top gcd\ncheck -assert"
close $channel
set channel [open loops.ys w]
puts $channel "$reads\nread_verilog eco.v\nhierarchy -check -top gcd"
puts $channel "select -set combinational * [join [lmap name [lsort -unique $registers] {list t:$name %d}]]"
puts $channel "scc -all_cell_types -expect 0 @combinational"
close $channel
check {[llength $registers] > 0} "registers found to leave out of the loop search"
check {![catch {exec -ignorestderr yosys -q -l drivers.log -s drivers.ys}]} "yosys check passes on the netlist (drivers.log)"
check {[regexp {Found and reported 0 problems} [read_text drivers.log]]} "yosys check reports no multiple drivers and no other problem"
check {![catch {exec -ignorestderr yosys -q -l loops.log -s loops.ys}]} "yosys scc passes on the netlist (loops.log)"
check {[regexp {Found and expected 0 SCCs} [read_text loops.log]]} "yosys finds no combinational loop"
eco_test_finish
TCL

run_openroad replay <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
set digest [eco_replay [eco::config_get database] [file join $test_cases gcd port-round-1] -out [file join [pwd] replay.odb]]
check {$digest eq [string trim [read_text applied.digest]]} "replay on a clean copy gives the digest of the applied list"
check {[design_is_routed]} "replayed design is routed"
check {[[[[ord::get_db_block] findBTerm resp_val] getNet] getName] eq "resp_val"} "replayed port resp_val stays on net resp_val"
eco_test_finish
TCL
echo "PASS: $test_name"
