#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_ihp
require_engine

# A new buffer is routed with the clock wires kept, and a piece of its
# output net is then drawn over a kept clock wire with odb, which the
# router never sees. The route check in a fresh session must refuse the
# buffer, and the refused-edit path must drop the edit that adds it.
cat > "$work/block.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/ihp-gcd/block.tcl]
mode func -sdc [list $repo/tests/cases/tcl/ihp-gcd/tight.sdc]
setting reroute_keep dont_touch
CONFIG

run_openroad plant <<'TCL'
eco_config block.tcl
eco::load_design [eco::config_get database]
set block [ord::get_db_block]
lassign [access_layers] pin_layer - route_layer
eco_export start

# a buffer on a clear place, taking the first load of a free net
set master [[ord::get_db] findMaster sg13g2_buf_1]
set margin [expr {3 * [$route_layer getSpacing]}]
lassign [clear_spot $block $master A $margin [access_shapes $block]] x y orient
set dont_touch [eco::dont_touch_nets $block]
set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[dict exists $dont_touch [$net getName]] || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
    continue
  }
  set loads [lsort [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [eco::iterm_name $iterm] : [continue]}}]]
  if {[llength $loads] && [llength $loads] < [llength [$net getITerms]]} {
    set chosen [list [$net getName] [lindex $loads 0]]
    break
  }
}
check {$chosen ne ""} "a free net takes the buffer ($chosen)"
lassign $chosen net load
write_text buffer.changes "[changes_header 1]e1 buffer eco_r1_1 sg13g2_buf_1 $x $y $orient $net eco_r1_1_net $load\nend 1\n"
set plan [eco::parse_changes buffer.changes eco_run]

eco_apply buffer.changes
set routed [eco_route -dir route]
check {[dict get $routed violations] == 0 && [design_is_routed]} "the buffer routes with no marker"
check {[dict get $routed kept] > 0} "the clock wires are kept ([dict get $routed kept] nets)"
check {"eco_r1_1_net" in [dict get $routed routed] && "eco_r1_1" in [dict get $routed cells]} \
  "the buffer and its output net are among the routed ones"
write_db routed.odb

# the route check passes on the route as the router left it
set checked [eco::check_route_in_child [file join [pwd] routed.odb] clean $block $routed]
check {[dict get $checked own] == 0} "route check: no marker on the routed nets of the clean route ($checked)"

# A piece of the output net is drawn over the middle of the nearest wire
# of a kept clock net, on that wire's layer.
set clock [clock_net $block]
set cell [[$block findInst eco_r1_1] getBBox]
set target ""
set nearest inf
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$iterator begin [$clock getWire]
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 2} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set distance [eco::box_distance $box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
    if {$distance < $nearest} {
      set nearest $distance
      set target [list [$shape getTechLayer] $box]
    }
  }
}
check {$target ne ""} "[$clock getName] has a wire above the pin layer"
lassign $target layer box
lassign $box x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
set width [$layer getWidth]
set cover [plant_cover [$block findNet eco_r1_1_net] $layer [list $x $y [expr {$x + $width}] [expr {$y + $width}]]]
write_db shorted.odb
write_text case.txt "[$clock getName] [$layer getName] $cover\n"

# the check refuses the buffer
set ::eco::refusal {}
expect_error {eco::check_route_in_child [file join [pwd] shorted.odb] shorted $block $routed} \
  "eco_run: step route_check failed: eco_r1_1 (Short *net:eco_r1_1_net*" \
  "route check fails on the piece of eco_r1_1_net over [$clock getName] on [$layer getName]"
check {$::eco::refusal eq {{route_check inst eco_r1_1}}} "refusal names {route_check inst eco_r1_1} ($::eco::refusal)"
set markers [eco::read_drc_report shorted/check_drc.rpt [$block getDbUnitsPerMicron] eco_run]
set shorts [lmap marker $markers {
  lassign $marker type sources
  expr {"net:eco_r1_1_net" in $sources && "net:[$clock getName]" in $sources ? $marker : [continue]}
}]
check {[llength $shorts] > 0} "check_drc reports the short ([lindex $shorts 0])"

# the refusal drops the edit that adds the buffer
set dropped [eco::refused_edits $plan [eco::read_netlist [file join start design.txt] eco_run] $::eco::refusal]
check {$dropped eq {{1 route_check eco_r1_1}}} "the refused-edit path drops e1 ($dropped)"
eco_test_finish
TCL

# The start and the kept clock net carry no marker of the route check.
run_openroad start <<'TCL'
eco_config block.tcl
eco::load_design [eco::config_get database]
set block [ord::get_db_block]
file copy -force [eco::config_get database] start.odb
set routed [dict create routed {} cells {} changed_nets {}]
set checked [eco::check_route_in_child [file join [pwd] start.odb] start $block $routed]
check {[dict get $checked own] == 0} "route check passes on the start ([dict get $checked markers] markers, none of the round)"
set clock [lindex [fields [read_text case.txt]] 0]
set markers [eco::read_drc_report start/check_drc.rpt [$block getDbUnitsPerMicron] eco_run]
check {[lsearch -glob $markers "*net:$clock*"] < 0} "no marker of the start names $clock"
eco_test_finish
TCL

# A report line that the check does not know fails it.
run_openroad bad_report <<'TCL'
eco_config block.tcl
write_text bad.rpt "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer Metal2\n\tcomment\n"
expect_error {eco::read_drc_report bad.rpt 1000 eco_run} "eco_run: bad.rpt:4: unknown line 'comment'" \
  "an unknown report line fails the check"
write_text nobox.rpt "violation type: Short\n\tsrcs: net:a net:b\n"
expect_error {eco::read_drc_report nobox.rpt 1000 eco_run} "*has no box*" "a marker without a box fails the check"
eco_test_finish
TCL
echo "PASS: $test_name"
