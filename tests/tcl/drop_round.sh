#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
require_engine

# The start gets a floating clock wire over the input pin of a buffer on a
# clear place, and the engine's list for round 1 gets that buffer added, so
# the access check refuses it and the round must drop it and go on.
cat > "$work/block.tcl" <<CONFIG
source [list $repo/tests/cases/tcl/gcd/block.tcl]
database [list $work/planted.odb]
mode func -sdc [list $repo/tests/cases/tcl/gcd/hold_margin.sdc]
engine [list $work/engine.tcl]
setting reroute_keep all
run_dir [list $work/run]
rounds 1
CONFIG

run_openroad plant <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
eco::load_design [eco::config_get database]
set block [ord::get_db_block]
lassign [access_layers] pin_layer - route_layer
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set margin [expr {3 * [$route_layer getSpacing]}]
lassign [clear_spot $block $master A $margin [access_shapes $block]] x y orient
set clock [clock_net $block]
set cover [plant_cover $clock $route_layer [pin_box $master A $pin_layer $x $y $orient]]
write_db planted.odb

# nets that the added buffer may take a load from, with that load
set dont_touch [eco::dont_touch_nets $block]
set candidates {}
foreach net [$block getNets] {
  if {[dict exists $dont_touch [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lsort [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [eco::iterm_name $iterm] : [continue]}}]]
  if {[llength $loads] && [llength $loads] < [llength [$net getITerms]]} {
    lappend candidates "[$net getName] [lindex $loads 0]"
  }
}
write_text added.txt "BUFx2_ASAP7_75t_R $x $y $orient\n[join [lsort $candidates] \n]\n"
check {[llength $candidates] > 0} "buffer at $x $y under a wire of [$clock getName], [llength $candidates] nets to take it"
eco_test_finish
TCL

# The engine of the configuration: the real one, then one more edit in the
# list of round 1. The added buffer takes the first net and load that no
# edit of the engine names.
cat > "$work/engine.tcl" <<'SCRIPT'
#!/usr/bin/env tclsh
if {[catch {exec $env(ECO_ENGINE) {*}$argv >@ stdout 2>@ stderr}]} {
  exit 1
}
if {"-decide_only" in $argv || "-access" in $argv} {
  exit 0
}
set out [lindex $argv [expr {[lsearch $argv -out] + 1}]]
set channel [open $out]
set text [read $channel]
close $channel
if {![regexp -line {^round 1$} $text] || ![regexp -line {^end (\d+)$} $text -> count]} {
  exit 0
}
set work [file dirname [info script]]
set channel [open [file join $work added.txt]]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# instances and nets that the engine's edits name
set names {}
foreach line [split $text "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[regexp {^e\d+$} [lindex $fields 0]]} {
    foreach field [lrange $fields 2 end] {
      lappend names $field [string range $field 0 [string last / $field]-1]
    }
  }
}
set net ""
foreach candidate [lrange $lines 1 end] {
  lassign [regexp -all -inline {\S+} $candidate] net load
  if {$net ni $names && [string range $load 0 [string last / $load]-1] ni $names} {
    break
  }
  set net ""
}
if {$net eq ""} {
  puts stderr "engine.tcl: every net left for the added buffer is named by the engine's edits"
  exit 1
}

set number [expr {$count + 1}]
set line "e$number buffer eco_r1_$number [lindex $lines 0] $net eco_r1_${number}_net $load"
set channel [open $out w]
puts -nonewline $channel [regsub -line {^end \d+$} $text "$line\nend $number"]
close $channel
set channel [open [file join $work added.line] w]
puts $channel $line
close $channel
SCRIPT
chmod +x "$work/engine.tcl"

run_openroad run <<'TCL'
eco_config block.tcl
set final [eco_run]
check {[file exists $final]} "run ends with its final database"
set added [fields [read_text added.line]]
set edit [lindex $added 0]
set inst [lindex $added 2]
set record [read_text run/round-1/round.txt]
check {![regexp -line {^failed } $record]} "round 1 does not fail"
check {[regexp -line {^attempts 2$} $record]} "round 1 applies its list twice"
check {[lsearch -exact [records run/round-1/round.txt dropped] [list dropped $edit access $inst]] >= 0} \
  "round 1 drops $edit after the access step refused $inst ([records run/round-1/round.txt dropped])"
check {[llength [records run/round-1/round.txt dropped]] == 1} "no other edit is dropped"
check {[regexp -line {^output \S+ [0-9a-f]{64}$} $record]} "round 1 writes its database"
check {[regexp -line {^edited_nets [1-9][0-9]*$} $record]} "round record counts the edited nets"
eco_test_finish
TCL

# the layout of round 1 has the engine's edits and not the added one
run_openroad layout <<'TCL'
set added [fields [read_text added.line]]
set edit [lindex $added 0]
set inst [lindex $added 2]
read_db run/round-1/eco.odb
set block [ord::get_db_block]
check {[$block findInst $inst] eq "NULL"} "$inst is not in the layout of round 1"
# A list may size one cell twice, and the last size is the one in the
# layout.
set kept 0
set sizes {}
foreach line [split [read_text run/round-1/changes.txt] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $edit} {
    continue
  }
  switch -- [lindex $fields 1] {
    size {
      dict set sizes [lindex $fields 2] [lindex $fields 3]
      incr kept
    }
    buffer - delay {
      check {[$block findInst [lindex $fields 2]] ne "NULL"} "[lindex $fields 2] is placed"
      incr kept
    }
  }
}
dict for {name master} $sizes {
  set cell [$block findInst $name]
  check {$cell ne "NULL" && [[$cell getMaster] getName] eq $master} "$name is $master"
}
check {$kept > 0} "the engine's own edits are in the layout ($kept)"

# the next export offers the dropped edit no more
set refused [lmap record [records run/decide-1/export/design.txt refused] {lrange $record 1 end}]
check {[lsearch -exact $refused [lrange $added 1 end]] >= 0} "the export of layout 1 carries the dropped edit as refused"
eco_test_finish
TCL

run_openroad replay <<'TCL'
eco_config block.tcl
set digest [eco_replay planted.odb run/round-1 -out [file join [pwd] replay.odb]]
regexp -line {^output \S+ ([0-9a-f]{64})$} [read_text run/round-1/round.txt] -> output
check {$digest eq $output} "replay on a clean copy gives the digest of round 1"
eco_test_finish
TCL

# A record without its dropped line replays the refused edit, which must
# fail.
mkdir -p "$work/undropped/round-1"
cp "$work/run/round-1/changes.txt" "$work/undropped/round-1/"
grep -v '^dropped ' "$work/run/round-1/round.txt" > "$work/undropped/round-1/round.txt"
run_openroad undropped <<'TCL'
eco_config block.tcl
expect_error {eco_replay planted.odb undropped/round-1 -out [file join [pwd] undropped.odb]} "eco_replay:*" \
  "replay of the round without its dropped line fails"
check {![file exists undropped.odb]} "failed replay writes no database"
eco_test_finish
TCL
echo "PASS: $test_name"
