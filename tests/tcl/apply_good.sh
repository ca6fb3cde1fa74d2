#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

# The start is checked in a session of its own, because check_drc reads
# the design into the router and eco_route keeps wires only when its route
# is the first of the session.
run_openroad start <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
drt::check_drc -output_file drc_start.rpt -marker_name start
check {[file exists drc_start.rpt]} "independent DRC check of the start writes its report"
set channel [open start_markers.txt w]
puts $channel [regexp -all -line {violation type} [read_text drc_start.rpt]]
close $channel
eco_test_finish
TCL

run_openroad <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
set block [ord::get_db_block]
set start [eco_digest]
set start_markers [string trim [read_text start_markers.txt]]
check {[string is integer -strict $start_markers]} "marker count of the start read ($start_markers)"

set count [eco_apply [file join $test_cases gcd good.changes]]
check {$count == 3} "three edits applied"

proc net_of {pin} {
  set slash [string last / $pin]
  set iterm [[[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  return [[$iterm getNet] getName]
}

# edits in the netlist and placement
check {[[[$block findInst _321_] getMaster] getName] eq "INVx2_ASAP7_75t_R"} "_321_ resized to INVx2"
set buffer [$block findInst eco_r1_2]
check {$buffer ne "NULL" && [[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_R"} "buffer eco_r1_2 created"
check {[$buffer getLocation] eq {3294 4860} && [$buffer getOrient] eq "R0"} "buffer placed at 3294 4860 R0"
check {[net_of eco_r1_2/A] eq "_005_" && [net_of eco_r1_2/Y] eq "eco_r1_2_net"} "buffer between _005_ and eco_r1_2_net"
check {[net_of _496_/CI] eq "eco_r1_2_net"} "load _496_/CI moved to the buffer"
check {[net_of _387_/A] eq "net124" && [net_of _387_/B] eq "net104"} "nets of _387_/A and _387_/B exchanged"
check {[eco_digest] ne $start} "digest follows the edits"

# legal placement: no overlap, fillers restored around the new cells
check {![catch {check_placement -verbose}]} "check_placement passes after apply"
set bbox [$buffer getBBox]
set overlaps 0
foreach inst [$block getInsts] {
  if {$inst eq $buffer} {
    continue
  }
  set other [$inst getBBox]
  if {[$other xMin] < [$bbox xMax] && [$bbox xMin] < [$other xMax] && [$other yMin] < [$bbox yMax] && [$bbox yMin] < [$other yMax]} {
    incr overlaps
  }
}
check {$overlaps == 0} "nothing overlaps the new buffer"

# reroute
set routed [eco_route -dir route]
check {[dict get $routed violations] == 0} "detailed route leaves no violation"
check {[llength [dict get $routed drt1231]] == 0} "no DRT-1231 stop"
check {[design_is_routed]} "every net is routed"
foreach net {_005_ eco_r1_2_net net104 net124} {
  check {[[$block findNet $net] getWire] ne "NULL"} "net $net has wires"
}

# The stock flow's own result already carries a few markers of the
# independent checker, which the router does not report.
drt::check_drc -output_file drc_end.rpt -marker_name end
set markers [regexp -all -line {violation type} [read_text drc_end.rpt]]
check {$markers <= $start_markers} "independent DRC check finds no new marker ($start_markers before, $markers after)"
eco_test_finish
TCL
echo "PASS: $test_name"
