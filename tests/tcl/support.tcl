set test_repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set test_cases [file join $test_repo tests cases tcl]
set test_passed 0
set test_failed 0
source [file join $test_repo tcl eco eco.tcl]

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS: $message"
    incr ::test_passed
  } else {
    puts "FAIL: $message"
    incr ::test_failed
  }
}

# failure with a matching message
proc expect_error {script pattern message} {
  if {![catch {uplevel 1 $script} result]} {
    puts "FAIL: $message (no error)"
    incr ::test_failed
  } elseif {![string match $pattern $result]} {
    puts "FAIL: $message (message '$result')"
    incr ::test_failed
  } else {
    puts "PASS: $message"
    incr ::test_passed
  }
  return $result
}

proc eco_test_finish {} {
  puts "$::test_passed passed, $::test_failed failed"
  exit [expr {$::test_failed > 0 || $::test_passed == 0}]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Field counts of each record of the export files; a negative count is a
# least count.
set test_design_records {
  design 2 digest 2 dbu 2 die 5 core 5 start_area 2 spent_area 2 round 2
  set -3 master 5 row 8 site 4 inst 8 port 4 port_at 4 net 4 conn 3 blockage 6
  layer 5 gcell_x -3 gcell_y -3 gcell 6 end 1
}
set test_timing_records {
  design 2 digest 2 mode 2 corner 2 role 2 liberty 2 spef 2 clock 3
  pin 10 limit 7 endpoint 3 launch -3 end 1
}

# record errors of an export file
proc format_errors {path title records} {
  set errors {}
  set lines [split [string trimright [read_text $path] "\n"] "\n"]
  if {[lindex $lines 0] ne $title} {
    lappend errors "first line is not '$title'"
  }
  if {[lindex $lines end] ne "end"} {
    lappend errors "last line is not 'end'"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {![dict exists $records $key]} {
      lappend errors "line $number: unknown record '$key'"
      continue
    }
    set count [dict get $records $key]
    if {($count > 0 && [llength $fields] != $count) || ($count < 0 && [llength $fields] < -$count)} {
      lappend errors "line $number: $key has [llength $fields] fields"
    }
    if {$key in {pin limit}} {
      foreach value [lrange $fields 2 end] {
        if {$value ni {inf -inf} && ![string is double -strict $value]} {
          lappend errors "line $number: value '$value' is not a number"
        }
      }
    }
  }
  return $errors
}
