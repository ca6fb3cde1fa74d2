#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

# The round record asks for net104 to be routed again after the first
# detailed route, as after a DRT-1231 stop, and names net122, whose M2
# wire blocks the output pin of the new buffer, as released by the access
# check. The replay's own check must release the same net, which it reads
# only when every wire is kept.
cat > "$work/block_all.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
setting reroute_keep all
CONFIG
run_openroad replay <<'TCL'
eco_config block_all.tcl
set digest [eco_replay [eco::config_get database] [file join $test_cases gcd round-1] -out [file join [pwd] replay.odb]]
set channel [open replay.digest w]
puts $channel $digest
close $channel
check {[file exists replay.odb]} "replay writes its database"
check {[design_is_routed]} "replayed design is routed"
check {[file exists replay-round-1/detailed_route.log.2]} "recorded DRT-1231 nets are routed a second time"
eco_test_finish
TCL

run_openroad compare <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
eco_apply [file join $test_cases gcd good.changes]
set applied [eco_digest]
set replayed [string trim [read_text replay.digest]]
check {$applied eq $replayed} "replay on a clean copy gives the digest of the applied list"
eco_test_finish
TCL

run_openroad reread <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db replay.odb
check {[eco_digest] eq [string trim [read_text replay.digest]]} "written replay database has the same digest"
eco_test_finish
TCL
echo "PASS: $test_name"
