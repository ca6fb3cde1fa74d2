# sourced by access_asap7.sh and access_ihp.sh, which set kit_block, kit_db,
# kit_sdc and kit_buffer and check that their database exists

cat > "$work/block.tcl" <<CONFIG
source [list $kit_block]
mode func -sdc [list $kit_sdc]
setting reroute_keep all
CONFIG

# The access check without its releases: the real engine decides, and an
# access check finds nothing.
cat > "$work/no_release.sh" <<SCRIPT
#!/bin/sh
if [ "\$1" = -access ]; then
  printf 'eco-access-result 1\nend 0\n' > "\$3"
  exit 0
fi
exec "$ECO_ENGINE" "\$@"
SCRIPT
chmod +x "$work/no_release.sh"
cat > "$work/block_no_release.tcl" <<CONFIG
source [list $work/block.tcl]
engine [list $work/no_release.sh]
CONFIG

cat > "$work/access.tcl" <<'TCL'
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Signal nets that an edit may take: driven by a cell, with no port and
# not dont_touch, by name
proc free_nets {block} {
  set dont_touch [eco::dont_touch_nets $block]
  set nets {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[dict exists $dont_touch [$net getName]] || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
      continue
    }
    set loads [lsort [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [eco::iterm_name $iterm] : [continue]}
    }]]
    if {[llength $loads] && [llength $loads] < [llength [$net getITerms]]} {
      lappend nets [list $net $loads]
    }
  }
  return $nets
}

# A new buffer on a clear place, with a floating wire of COVER_NET over its
# input pin. Returns the change list and the box that the wire covers.
proc buffer_case {block master_name cover_net_var} {
  upvar 1 $cover_net_var cover_net
  lassign [access_layers] pin_layer - route_layer
  set master [[ord::get_db] findMaster $master_name]
  set pin [lindex [input_pins $master] 0]
  set margin [expr {3 * [$route_layer getSpacing]}]
  lassign [clear_spot $block $master $pin $margin [access_shapes $block]] x y orient
  lassign [lindex [free_nets $block] 0] net loads
  if {$cover_net eq ""} {
    set cover_net [lindex [free_nets $block] 1 0]
  }
  set cover [plant_cover $cover_net $route_layer [pin_box $master $pin $pin_layer $x $y $orient]]
  set edits "e1 buffer eco_r1_1 $master_name $x $y $orient [$net getName] eco_r1_1_net [lindex $loads 0]\nend 1\n"
  return [list "[changes_header 1]$edits" $cover $pin]
}
TCL

# a. A kept clock wire over a pin of a resized cell

# export of the start, with the timing of both corners
run_openroad extract <<'TCL'
eco_config block.tcl
read_db [eco::config_get database]
set written [eco_extract rc]
check {[llength $written] > 0 && [file size [lindex $written 0]] > 0} "start extracted ([llength $written] RC corners)"
eco_test_finish
TCL
for corner in slow fast; do
  run_openroad "timing_$corner" <<TCL
eco_config block.tcl
read_db [eco::config_get database]
set rc [dict get [eco::config_get corners] $corner rc]
eco_export_timing plain -mode func -corner $corner -spef [file join rc \$rc.spef]
check {[file exists plain/timing/func.$corner.txt]} "timing of func.$corner exported"
eco_test_finish
TCL
done
run_openroad export_plain <<'TCL'
source access.tcl
eco_config block.tcl
eco::load_design [eco::config_get database]
lassign [access_layers] pin_layer cut_layer route_layer
eco_export plain
set errors [format_errors plain/design.txt "eco-design 1" $test_design_records]
check {[llength $errors] == 0} "start export follows its format [lrange $errors 0 2]"
set layers [lmap record [records plain/design.txt access_layer] {lrange $record 1 2}]
set expected [list [list pin [$pin_layer getName]] [list cut [$cut_layer getName]] [list route [$route_layer getName]]]
check {$layers eq $expected} "access layers $layers are $expected"
eco_test_finish
TCL

"$ECO_ENGINE" "$work/plain" -out "$work/plain.changes" -report "$work/plain.report" -log "$work/plain.log" \
  -explain "$work/plain.explain" -explain_count 1000 > "$work/plain.out" 2>&1 \
  || fail "engine failed on the start export (see $work/plain.out)"

# The resize is the first that the setup pass accepted on a cell that no
# other edit names. Its new master gets a clock wire over its first input
# pin in a copy of the start, which is exported again with the same timing.
run_openroad plant <<'TCL'
source access.tcl
eco_config block.tcl
eco::load_design [eco::config_get database]
lassign [access_layers] pin_layer cut_layer route_layer
set block [ord::get_db_block]
set explain [read_text plain.explain]
set chosen ""
set lines [lmap line [split [read_text plain.changes] "\n"] {fields $line}]
set offers [records plain.explain offer]
foreach line $lines {
  lassign $line - kind inst master
  if {$kind ne "size"} {
    continue
  }
  set named 0
  foreach other $lines {
    foreach field [lrange $other 2 end] {
      if {$field eq $inst || [string first $inst/ $field] == 0} {
        incr named
      }
    }
  }
  set good [lsearch -all -inline -index 2 -exact $offers $inst]
  set good [lmap offer $good {expr {[lindex $offer 4] eq $master && [lindex $offer 5] eq "good" ? 1 : [continue]}}]
  if {$named == 1 && [llength $good]} {
    set chosen [list $inst $master]
    break
  }
}
check {$chosen ne ""} "the engine resized a cell in the setup pass ($chosen)"
lassign $chosen inst master_name
set cell [$block findInst $inst]
set master [[ord::get_db] findMaster $master_name]
set pin [lindex [input_pins $master] 0]
# pin_box takes the lower left corner, which is the origin only in R0
lassign [$cell getLocation] x y
set net [clock_net $block]
set cover [plant_cover $net $route_layer [pin_box $master $pin $pin_layer $x $y [$cell getOrient]]]
set box [$cell getBBox]
check {[box_overlaps $cover [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} \
  "the clock wire ($cover) lies over $inst at [join [$cell getLocation]] [$cell getOrient]"
write_db planted.odb
eco_export planted
write_text chosen.txt "$inst $master_name [[$cell getMaster] getName] $pin [$net getName] $cover\n"
set kept [lmap record [records planted/design.txt kept_shape] {
  expr {[lindex $record 1] eq [$net getName] && [lindex $record 2] eq "route"
    && [box_overlaps [lrange $record 3 6] $cover] ? $record : [continue]}
}]
check {[llength $kept] > 0} "export of the copy has the clock wire over $inst/$pin as kept shapes ([llength $kept])"
eco_test_finish
TCL
cp -r "$work/plain/timing" "$work/planted/timing"

"$ECO_ENGINE" "$work/planted" -out "$work/planted.changes" -report "$work/planted.report" -log "$work/planted.log" \
  -explain "$work/planted.explain" -explain_count 1000 > "$work/planted.out" 2>&1 \
  || fail "engine failed on the export with the clock wire (see $work/planted.out)"

run_openroad refuse <<'TCL'
source access.tcl
eco_config block.tcl
lassign [fields [read_text chosen.txt]] inst master old pin clock
set size "size $inst $master"
check {[regexp -line " $size$" [read_text plain.changes]]} "start export: the engine makes '$size'"
check {![regexp -line " $size$" [read_text planted.changes]]} "with the clock wire: the engine does not make '$size'"
set refused [lmap offer [records planted.explain offer] {
  expr {[lrange $offer 2 6] eq [list $inst $old $master refused dont_touch] ? $offer : [continue]}
}]
check {[llength $refused]} "with the clock wire: the resize of $inst to $master is refused with dont_touch"
check {[regexp -line {^refusals setup dont_touch [1-9]} [read_text planted.explain]]} "refusals count dont_touch in the setup pass"

# the same resize forced through apply and route
eco::load_design planted.odb
write_text forced.changes "[changes_header 1]e1 $size\nend 1\n"
eco_apply forced.changes
set ::eco::refusal {}
expect_error {eco_route -dir route} "eco_route:*access*$inst*" "pin access step fails on $inst"
check {[list access inst $inst] in $::eco::refusal} "refusal names {access inst $inst} ($::eco::refusal)"
set refused [records route/access-result.txt refuse]
check {[lsearch -exact $refused [list refuse $inst $pin $clock access]] >= 0} \
  "access check refuses $inst/$pin for the clock net $clock ($refused)"
eco_test_finish
TCL

# Without the clock wire the same resize passes the access step, which
# shows that the refusal above comes from the wire.
run_openroad refuse_control <<'TCL'
source access.tcl
eco_config block.tcl
lassign [fields [read_text chosen.txt]] inst master
eco::load_design [eco::config_get database]
write_text control.changes "[changes_header 1]e1 size $inst $master\nend 1\n"
eco_apply control.changes
set routed [eco_route -dir control]
check {[llength [records control/access-result.txt refuse]] == 0} "start: the access check refuses nothing"
check {[dict get $routed violations] == 0 && [design_is_routed]} "start: the resize routes with no marker"
eco_test_finish
TCL

# b. A kept signal wire over the input pin of a new buffer is released and
# routed again with the edited nets.
run_openroad release <<TCL
source access.tcl
eco_config block.tcl
eco::load_design [eco::config_get database]
set block [ord::get_db_block]
lassign [access_layers] pin_layer cut_layer route_layer
set cover_net ""
lassign [buffer_case \$block $kit_buffer cover_net] list cover pin
set name [\$cover_net getName]
write_text release.changes \$list
eco_apply release.changes
set cell [[\$block findInst eco_r1_1] getBBox]
set nets [list \$name [[[[\$block findInst eco_r1_1] findITerm \$pin] getNet] getName] eco_r1_1_net]
write_text case.txt "[join \$nets]\n[\$cell xMin] [\$cell yMin] [\$cell xMax] [\$cell yMax]\n"
set routed [eco_route -dir release]
check {\$name in [dict get \$routed released]} "\$name is among the released nets ([dict get \$routed released])"
check {[lsearch -exact [records release/access-result.txt release] [list release \$name eco_r1_1 \$pin access]] >= 0} \
  "access check releases \$name for eco_r1_1/\$pin"
check {[llength [records release/access-result.txt refuse]] == 0} "access check refuses nothing"
check {[dict get \$routed violations] == 0} "router leaves no marker ([dict get \$routed violations])"
check {[llength [dict get \$routed drt1231]] == 0} "no DRT-1231 stop"
check {[design_is_routed]} "every net is routed"
check {[llength [net_shapes_in \$cover_net \$route_layer \$cover]] == 0} "the floating wire of \$name is gone"
check {[\$cover_net getWire] ne "NULL" && [\$cover_net getWireType] ne "FIXED"} "\$name is routed again and not left FIXED"
check {[llength [dict get \$routed changed_nets]] == 0} "no other net changed ([dict get \$routed changed_nets])"
write_db release.odb
eco_test_finish
TCL

# c. With the release taken away the signal wire stays FIXED over the pin.
# The route must fail, or leave a marker that the router or check_drc in a
# fresh session counts.
run_openroad no_release <<TCL
source access.tcl
eco_config block_no_release.tcl
eco::load_design [eco::config_get database]
set block [ord::get_db_block]
lassign [access_layers] pin_layer cut_layer route_layer
set cover_net ""
lassign [buffer_case \$block $kit_buffer cover_net] list cover pin
write_text no_release.changes \$list
eco_apply no_release.changes
set failed [catch {eco_route -dir no_release} result]
if {\$failed} {
  write_text outcome.txt "failed \$result\n"
} else {
  check {[llength [dict get \$result released]] == 0} "nothing released"
  write_text outcome.txt "routed [dict get \$result violations]\n"
  write_db no_release.odb
}
check {[llength [net_shapes_in \$cover_net \$route_layer \$cover]]} "the wire of [\$cover_net getName] stays over the pin"
eco_test_finish
TCL

# check_drc in fresh sessions, on the start as well, since the stock
# flow's gcd may carry markers of its own
cp "$kit_db" "$work/start.odb"
for name in start release no_release; do
  [ -f "$work/$name.odb" ] || continue
  run_openroad "drc_$name" <<TCL
read_db $name.odb
drt::check_drc -output_file $name.drc
set lines [split [string trim [read_text case.txt]] "\n"]
set found [markers_at [drc_markers $name.drc] [fields [lindex \$lines 0]] [fields [lindex \$lines 1]]]
puts "check_drc on $name.odb: [llength \$found] markers on the case's nets or cell: \$found"
write_text $name.markers "[llength \$found]\n"
check 1 "check_drc ran on $name.odb"
eco_test_finish
TCL
done

start_markers=$(cat "$work/start.markers")
release_markers=$(cat "$work/release.markers")
[ "$release_markers" -le "$start_markers" ] \
  || fail "release: check_drc finds $release_markers markers on the case's nets or cell, the start $start_markers"
echo "PASS: release: check_drc finds no new marker on the case's nets or cell ($release_markers, start $start_markers)"
read -r outcome detail < "$work/outcome.txt"
if [ "$outcome" = failed ]; then
  echo "PASS: no_release: eco_route fails: $detail"
elif [ "$detail" -gt 0 ]; then
  echo "PASS: no_release: the router counts $detail markers"
else
  markers=$(cat "$work/no_release.markers")
  [ "$markers" -gt "$start_markers" ] \
    || fail "no_release: neither the router nor check_drc sees the kept wire over the pin ($markers markers, start $start_markers)"
  echo "PASS: no_release: the router counts no marker, check_drc finds $markers on the case's nets or cell (start $start_markers)"
fi
