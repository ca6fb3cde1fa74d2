# One corner of a sign-off timing run, loaded as sign-off loaded it, with the worst setup and
# hold slack of the paths between two clocks in each direction. Run by crossings.sh.

proc crossing_fail {message} {
  puts "crossings: error: $message"
  exit 1
}

foreach name {CROSSINGS_STA CROSSINGS_OUT CROSSINGS_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    crossing_fail "$name is not set"
  }
}

# the session's inputs, from the assignments at the top of sign-off's script
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $::env(CROSSINGS_STA)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set ::so::(here|odb|libs|spef|sdc|vars|root|helper) } $line]} {
    $reader eval $line
  }
}
close $channel
foreach key {here odb libs spef sdc vars root helper} {
  if {![$reader eval [list info exists ::so::$key]]} {
    crossing_fail "$::env(CROSSINGS_STA) does not set ::so::$key"
  }
  set $key [$reader eval [list set ::so::$key]]
}
interp delete $reader

# A copied run folder keeps the paths of the original, so they are moved to the copy.
set origin [file dirname [file dirname [file dirname $here]]]
set copy [file normalize $::env(CROSSINGS_OUT)]
proc moved {path} {
  if {[string first $::origin/ $path] == 0} {
    return $::copy/[string range $path [string length $::origin/] end]
  }
  return $path
}
set odb [moved $odb]
set spef [moved $spef]
set libs [lmap path $libs {moved $path}]
if {[info exists ::env(CROSSINGS_SDC)] && $::env(CROSSINGS_SDC) ne ""} {
  set sdc [list [file normalize $::env(CROSSINGS_SDC)]]
}
foreach path [concat $libs [list $odb $helper] $sdc [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $path]} {
    crossing_fail "cannot read $path"
  }
}

# design
suppress_message STA 1212
foreach path $libs {
  read_liberty $path
}
read_db $odb
proc read_parasitics {} {
  if {$::spef eq ""} {
    return
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

# constraints, with the variables that sign-off gives them
source $helper
set ::clock_tree_built 1
foreach {name value} $vars {
  set ::$name $value
  set ::env($name) $value
}
if {[file isdirectory $root]} {
  cd $root
}
foreach file $sdc {
  if {[catch {uplevel #0 [list source $file]} message]} {
    crossing_fail "$file: $message"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
# sign-off reads the parasitics again after the constraints, and so must this session
read_parasitics

# crossings
set corner [file tail $here]
lassign $::env(CROSSINGS_CLOCKS) first second
foreach {from to} [list $first $second $second $first] {
  foreach {delay check} {max setup min hold} {
    set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "crossing $corner $from $to $check none"
      continue
    }
    set start [sta::get_full_name [get_property $worst startpoint]]
    set finish [sta::get_full_name [$worst pin]]
    puts [format "crossing %s %s %s %s %.4f %s %s" $corner $from $to $check [expr {[$worst slack] * 1e9}] $start $finish]
  }
}
