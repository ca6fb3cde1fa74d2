#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd
[ -n "${ECO_ENGINE:-}" ] && [ -x "$ECO_ENGINE" ] || fail "ECO_ENGINE does not name an executable eco-engine"
start_sum=$(sha256sum "$gcd_db" | cut -d' ' -f1)

run_openroad export <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
eco_export export
set spef [file join [file dirname [eco::config_get database]] 6_final.spef]
eco_export_timing export -mode func -corner slow -spef $spef

# port records and the lines after them
proc port_lines {path} {
  set lines [split [string trimright [read_text $path] "\n"] "\n"]
  set ports {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set fields [regexp -all -inline {\S+} [lindex $lines $i]]
    if {[lindex $fields 0] eq "port"} {
      dict set ports [lindex $fields 1] [join [regexp -all -inline {\S+} [lindex $lines [expr {$i + 1}]]]]
    }
  }
  return $ports
}

# centre of the first box of the first pin, from odb
proc box_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set ports [port_lines export/design.txt]
set signal {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal $bterm
  }
}
check {[dict size $ports] == [llength $signal] && [dict size $ports] > 2} "a port record for each of the [llength $signal] signal ports"
set placed 0
set wrong {}
foreach bterm $signal {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    continue
  }
  incr placed
  set expected "port_at $name [join [box_centre $bterm]]"
  if {[eco::dict_value $ports $name {}] ne $expected} {
    lappend wrong "$name: '[eco::dict_value $ports $name {}]' for '$expected'"
  }
}
check {$placed == [llength $signal]} "every port of gcd is placed ($placed)"
check {[llength $wrong] == 0} "each placed port has port_at at its pin box centre after its port record [lrange $wrong 0 2]"
check {[regexp -all -line {^port_at } [read_text export/design.txt]] == $placed} "one port_at for each placed port"

# two ports against odb
foreach name {clk resp_val} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  check {[regexp -line "^port_at [list $name] $x $y\$" [read_text export/design.txt]]} \
    "port_at $name $x $y from its pin box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# A port whose pin is unplaced has no location. The change stays in this
# session's memory, and the database file is not written.
set bterm [$block findBTerm resp_val]
[lindex [$bterm getBPins] 0] setPlacementStatus NONE
check {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} "pin of resp_val made unplaced"
eco_export unplaced
set text [read_text unplaced/design.txt]
check {[regexp -line {^port resp_val output resp_val$} $text] && ![regexp -line {^port_at resp_val } $text]} \
  "unplaced resp_val keeps its port record and has no port_at"
check {[regexp -all -line {^port_at } $text] == $placed - 1} "the other ports keep their port_at"
set errors [format_errors unplaced/design.txt "eco-design 1" $test_design_records]
check {[llength $errors] == 0} "export with an unplaced port follows its format [lrange $errors 0 2]"
eco_test_finish
TCL

[ "$(sha256sum "$gcd_db" | cut -d' ' -f1)" = "$start_sum" ] || fail "the start database was changed"
echo "PASS: start database untouched"

# The engine takes the export as written and refuses each broken port_at
# with a message that names the line.
engine_check() {
  local name=$1 status=$2 pattern=$3
  local dir=$work/engine/$name
  "$ECO_ENGINE" "$dir" -out "$dir/changes.txt" -report "$dir/report.txt" > "$dir/engine.out" 2>&1
  local code=$?
  if [ "$code" -ne "$status" ]; then
    echo "FAIL: $name: exit $code, expected $status ($(tail -1 "$dir/engine.out"))"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    if ! grep -Eq "^eco-engine: error: $pattern\$" "$dir/engine.out"; then
      echo "FAIL: $name: message '$(cat "$dir/engine.out")'"
      return 1
    fi
    if [ -e "$dir/changes.txt" ] || [ -e "$dir/report.txt" ]; then
      echo "FAIL: $name: output written after the refusal"
      return 1
    fi
  fi
  echo "PASS: $name"
}

# Each case is the written export with one edit of design.txt, given as an
# awk program.
engine_case() {
  local name=$1 program=$2
  mkdir -p "$work/engine/$name"
  cp -r "$work/export/timing" "$work/engine/$name/"
  awk "$program" "$work/export/design.txt" > "$work/engine/$name/design.txt"
}

first_port=$(grep -n -m1 '^port ' "$work/export/design.txt" | cut -d: -f1)
clk_at=$(grep -n -m1 '^port_at clk ' "$work/export/design.txt" | cut -d: -f1)
[ -n "$first_port" ] && [ -n "$clk_at" ] || fail "no port or port_at clk record in the export"
engine_case written '{ print }'
engine_case unknown_port "{ print } NR == $first_port { print \"port_at nowhere 100 200\" }"
engine_case short_record "NR == $clk_at { \$0 = \"port_at clk 100\" } { print }"
engine_case long_record "NR == $clk_at { \$0 = \$0 \" 7\" } { print }"
engine_case second_record "{ print } NR == $clk_at { print }"
engine_case before_port "NR == $first_port { print \"port_at clk 100 200\" } NR != $clk_at { print }"

failed=0
check_engine() {
  engine_check "$@" || failed=$((failed + 1))
}
check_engine written 0 ""
check_engine unknown_port 2 ".*/unknown_port/design.txt:$((first_port + 1)): port_at for port 'nowhere', which no port record names"
check_engine short_record 2 ".*/short_record/design.txt:$clk_at: .*needs 3 fields, has 2"
check_engine long_record 2 ".*/long_record/design.txt:$clk_at: .*needs 3 fields, has 4"
check_engine second_record 2 ".*/second_record/design.txt:$((clk_at + 1)): port 'clk' has a second port_at record"
check_engine before_port 2 ".*/before_port/design.txt:$first_port: port_at for port 'clk', which no port record names"
[ "$failed" -eq 0 ] || fail "$failed engine cases"
echo "PASS: $test_name"
