#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

for keep in all none; do
  cat > "$work/block_$keep.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
setting reroute_keep $keep
CONFIG
done

cat > "$work/wires.tcl" <<'TCL'
# wire codes and net wire type of every net with a wire
proc wire_state {block} {
  set state {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set codes {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend codes [$wire getOpcode $i] [$wire getData $i]
    }
    dict set state [$net getName] [list [$net getWireType] $codes]
  }
  return $state
}

# untouched nets whose wire or wire type differs after the route
proc changed_nets {before after touched} {
  set changed {}
  dict for {name entry} $before {
    if {$name in $touched} {
      continue
    }
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      lappend changed $name
    }
  }
  return $changed
}

proc wire_types {block} {
  set types {}
  foreach net [$block getNets] {
    dict set types [$net getName] [$net getWireType]
  }
  return $types
}

# nets whose wire type is FIXED after the route and was not before
proc newly_fixed {before after} {
  set fixed {}
  dict for {name type} $after {
    if {$type eq "FIXED" && [eco::dict_value $before $name ""] ne "FIXED"} {
      lappend fixed $name
    }
  }
  return $fixed
}

# the edits of good.changes name these nets, and _321_ is resized
proc expected_touched {block} {
  set nets {_005_ eco_r1_2_net net104 net124}
  foreach iterm [[$block findInst _321_] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

proc clock_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]] || [string match clknet* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}
TCL

# With reroute_keep all, every untouched net keeps its wire byte for byte
# and its wire type, clock nets among them. The nets that the access check
# releases are rerouted with the edited ones and are named in the result.
run_openroad all <<'TCL'
source wires.tcl
eco_config block_all.tcl
check {[eco::setting reroute_keep] eq "all"} "block configuration sets reroute_keep all"
read_db [eco::config_get database]
set block [ord::get_db_block]
set before [wire_state $block]
set types_before [wire_types $block]
set clocks [clock_names $block]
check {[llength $clocks] >= 3 && {clknet_0_clk} in $clocks && {clknet_2_1__leaf_clk} in $clocks && {clk} in $clocks} \
  "clock nets found ([llength $clocks])"

eco_apply [file join $test_cases gcd good.changes]
set touched $::eco::touched_nets
set expected [expected_touched $block]
check {[lsort $touched] eq $expected} "reroute set is the nets of the edits ($touched)"
set routed [eco_route -dir route]
set released [dict get $routed released]
puts "the access check released [llength $released] nets: $released"
foreach name $released {
  check {$name ni $clocks && ![[$block findNet $name] isDoNotTouch]} "released net $name is not a clock or dont-touch net"
}

set after [wire_state $block]
set changed [changed_nets $before $after [concat $touched $released]]
check {[dict size $before] > 100} "[dict size $before] nets had wires before the route"
check {[llength $changed] == 0} \
  "every untouched net that was not released keeps its wire codes and wire type ([llength $changed] changed: [lrange $changed 0 5])"
foreach name $clocks {
  check {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name]} \
    "clock net $name keeps its wire byte for byte"
}
set fixed [newly_fixed $types_before [wire_types $block]]
check {[llength $fixed] == 0} "no net is left FIXED that was not before ([lrange $fixed 0 5])"
set untouched 0
dict for {name entry} $before {
  if {$name ni $touched && $name ni $released && ![[$block findNet $name] isSpecial]} {
    incr untouched
  }
}
check {[dict get $routed kept] == $untouched} "eco_route marked the [dict get $routed kept] untouched nets with wires ($untouched)"
check {[dict get $routed violations] == 0} "touched nets are routed with no DRC marker"
check {[llength [dict get $routed drt1231]] == 0} "no DRT-1231 stop"
check {[design_is_routed]} "every net is routed"
foreach name $touched {
  check {[[$block findNet $name] getWire] ne "NULL"} "touched net $name has a wire"
}
write_text kept.count "[dict get $routed kept]\n"
write_text released.txt "$released\n"

# a second detailed route in the session would find every kept wire fixed
set header "eco-changes 1\ndesign gcd\ndigest [eco_digest]\nround 2\n"
set channel [open second.changes w]
puts -nonewline $channel "${header}e1 swap_pins _387_ A B\nend 1\n"
close $channel
eco_apply second.changes
expect_error {eco_route -dir route2} "eco_route: wires can be kept only in the first detailed route of a session*" \
  "second eco_route of the session refused with reroute_keep all"
eco_test_finish
TCL

# With reroute_keep none the same comparison must find the router's changes
# to untouched nets, which shows that it can fail.
run_openroad none <<'TCL'
source wires.tcl
eco_config block_none.tcl
read_db [eco::config_get database]
set block [ord::get_db_block]
set before [wire_state $block]
set types_before [wire_types $block]
set clocks [clock_names $block]
eco_apply [file join $test_cases gcd good.changes]
set touched $::eco::touched_nets
set routed [eco_route -dir route]
set after [wire_state $block]
set changed [changed_nets $before $after $touched]
set changed_clocks [lmap name $changed {expr {$name in $clocks ? $name : [continue]}}]
puts "reroute_keep none changed [llength $changed] untouched nets: $changed"
puts "reroute_keep none changed [llength $changed_clocks] clock nets: $changed_clocks"
check {[dict get $routed kept] == 0} "reroute_keep none marks no net"
check {[llength $changed] > 0} "comparison finds the untouched nets that the router changed ([llength $changed])"
check {[llength [newly_fixed $types_before [wire_types $block]]] == 0} "no net is left FIXED"
eco_test_finish
TCL

# check_drc reads the design into the router before eco_route, so the
# router writes the kept wires anew and eco_route must fail.
run_openroad drc_first <<'TCL'
source wires.tcl
eco_config block_all.tcl
read_db [eco::config_get database]
set block [ord::get_db_block]
set types_before [wire_types $block]
drt::check_drc -output_file drc.rpt
eco_apply [file join $test_cases gcd good.changes]
expect_error {eco_route -dir route} "eco_route: detailed route wrote the kept wires of * nets anew*" \
  "eco_route after check_drc in the same session refused"
set fixed [newly_fixed $types_before [wire_types $block]]
check {[llength $fixed] == 0} "wire types restored after the refused route ([lrange $fixed 0 5])"
eco_test_finish
TCL

# A replay keeps as many wires as the run did, or stops.
mkdir -p "$work/round-1"
cp "$repo/tests/cases/tcl/gcd/good.changes" "$work/good.changes"
kept=$(cat "$work/kept.count")
released=$(cat "$work/released.txt")
{
  printf 'eco-round 1\nround 1\nchanges ../good.changes\nkept_wires %s\n' "$kept"
  [ -z "$released" ] || printf 'released %s\n' "$released"
  printf 'end\n'
} > "$work/round-1/round.txt"

run_openroad replay_all <<'TCL'
eco_config block_all.tcl
set digest [eco_replay [eco::config_get database] round-1 -out [file join [pwd] replay_all.odb]]
check {[file exists replay_all.odb]} "replay with the run's reroute_keep writes its database"
eco_test_finish
TCL

# without the released nets, which the check reads only from kept wires,
# so that the kept count is what refuses the replay
mkdir -p "$work/round-1-none"
grep -v "^released " "$work/round-1/round.txt" > "$work/round-1-none/round.txt"
run_openroad replay_none <<'TCL'
eco_config block_none.tcl
expect_error {eco_replay [eco::config_get database] round-1-none -out [file join [pwd] replay_none.odb]} \
  "eco_replay: round-1-none: the reroute kept the wires of 0 nets where the run kept * reroute_keep must be as in the run" \
  "replay with reroute_keep none against a run that kept wires refused"
check {![file exists replay_none.odb]} "refused replay writes no database"
eco_test_finish
TCL
echo "PASS: $test_name"
