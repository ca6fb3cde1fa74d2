#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
require_gcd

run_openroad <<'TCL'
eco_config [file join $test_cases gcd block.tcl]
read_db [eco::config_get database]
set block [ord::get_db_block]
set start [eco_digest]
set count [llength [$block getInsts]]
set header "eco-changes 1\ndesign [$block getName]\ndigest $start\nround 1\n"

# apply refills the freed sites, so only standard cells are counted
proc cell_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells [expr {[[$inst getMaster] getType] eq "CORE"}]
  }
  return $cells
}
set cells [cell_count]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# input and output net of a cell with one signal pin each way, or nothing
proc buffer_nets {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc loads_of {net inst} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  return [lsort $loads]
}

proc free_net {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [llength [$net getBTerms]] == 0}]
}

proc first_inst {test} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {[apply [list {inst} $test] $inst]} {
      return $inst
    }
  }
  return NULL
}

# a buffer of fanout 2 or more between signal nets, driven by another cell
set buffer [first_inst {
  set nets [buffer_nets $inst]
  expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [llength $nets] == 2
    && [free_net [lindex $nets 0]] && [free_net [lindex $nets 1]]
    && [[lindex $nets 0] getFirstOutput] ne "NULL" && [llength [loads_of [lindex $nets 1] $inst]] >= 2}
}]
check {$buffer ne "NULL"} "a buffer of fanout 2 or more on signal nets exists"
set name [$buffer getName]
lassign [buffer_nets $buffer] input output
set input_name [$input getName]
set output_name [$output getName]
set loads [loads_of $output $buffer]
set kept [loads_of $input $buffer]
set driver [pin_name [$input getFirstOutput]]
puts "buffer $name [[$buffer getMaster] getName] from $input_name ($driver) to $output_name ($loads)"

set clock_buffer [first_inst {
  set nets [buffer_nets $inst]
  expr {[string match BUF* [[$inst getMaster] getName]] && [llength $nets] == 2
    && [[lindex $nets 1] getSigType] eq "CLOCK" && [llength [[lindex $nets 0] getBTerms]] == 0}
}]
set port_buffer [first_inst {
  set nets [buffer_nets $inst]
  expr {[string match BUF* [[$inst getMaster] getName]] && [llength $nets] == 2
    && [free_net [lindex $nets 0]] && [llength [[lindex $nets 1] getBTerms]] > 0}
}]
set gate [first_inst {expr {[string match NAND2* [[$inst getMaster] getName]]}}]
set inverter [first_inst {expr {[string match INV* [[$inst getMaster] getName]] && [llength [buffer_nets $inst]] == 2
  && [free_net [lindex [buffer_nets $inst] 0]] && [free_net [lindex [buffer_nets $inst] 1]]}}]
foreach {var what} {clock_buffer "clock buffer" port_buffer "buffer driving a port" gate "NAND2 gate" inverter "inverter on signal nets"} {
  check {[set $var] ne "NULL"} "the block has a $what"
}

proc write_list {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Each list is refused at the line that breaks it, before any change. A
# buffer or output net named again after its removal may be refused at either
# line, since the check that no later line names them belongs to the first,
# so the message must name them.
set cases [list \
  "unknown instance" "e1 unbuffer no_such_cell\nend 1\n" "5: *" \
  "two-input gate" "e1 unbuffer [$gate getName]\nend 1\n" "5: *" \
  "inverter" "e1 unbuffer [$inverter getName]\nend 1\n" "5: *" \
  "clock buffer" "e1 unbuffer [$clock_buffer getName]\nend 1\n" "5: *" \
  "buffer driving a port" "e1 unbuffer [$port_buffer getName]\nend 1\n" "5: *" \
  "field count" "e1 unbuffer $name extra\nend 1\n" "5: *" \
  "buffer named twice" "e1 unbuffer $name\ne2 unbuffer $name\nend 2\n" "\[56\]: *$name*" \
  "output net used later" \
    "e1 unbuffer $name\ne2 buffer eco_r1_2 BUFx2_ASAP7_75t_R 3294 4860 R0 $output_name eco_r1_2_net [lindex $loads 0]\nend 2\n" \
    "\[56\]: *$output_name*" \
]
set index 0
foreach {case text tail} $cases {
  set path [file join [pwd] refused[incr index].changes]
  write_list $path "$header$text"
  puts [expect_error [list eco_apply $path] "eco_apply: $path:$tail" "$case refused at its line"]
  check {[eco_digest] eq $start && [llength [$block getInsts]] == $count && !$::eco::incremental} \
    "database unchanged after $case"
}
check {[$block findInst $name] ne "NULL" && [$block findNet $output_name] ne "NULL"} "$name and $output_name still there"

# the removal itself
set path [file join [pwd] good.changes]
write_list $path "${header}e1 unbuffer $name\nend 1\n"
check {[eco_apply $path] == 1} "one edit applied"
check {[$block findInst $name] eq "NULL"} "$name is gone"
check {[$block findNet $output_name] eq "NULL"} "$output_name is gone"
set moved [loads_of $input NULL]
foreach load $loads {
  check {$load in $moved} "former load $load is on $input_name"
}
check {$moved eq [lsort [concat $kept $loads]]} "$input_name holds its own loads and those of $output_name ($moved)"
check {[pin_name [$input getFirstOutput]] eq $driver} "$driver still drives $input_name"
check {[cell_count] == $cells - 1} "one standard cell fewer ([cell_count] of $cells)"
check {[eco_digest] ne $start} "digest follows the removal"
check {![catch {check_placement -verbose}]} "check_placement passes after apply"
eco_test_finish
TCL
echo "PASS: $test_name"
